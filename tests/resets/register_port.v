module kelowna(clk_reg, rst_reg_n, reg_req, reg_done, state, rac_req, reg_ack);
  input clk_reg;
  input rst_reg_n;
  input reg_req;
  input reg_done;
  output state;
  output rac_req;
  output reg_ack;
  wire one;
  wire meta_qn;
  wire meta;
  wire reg_sync_qn;
  wire rst_reg_sync_n;
  wire state_d;
  wire rac_req_d;
  wire reg_ack_d;
  wire state_qn;
  wire rac_req_qn;
  wire reg_ack_qn;

  TIEHIx1_ASAP7_75t_R tie_one (
    .H(one)
  );
  DFFASRHQNx1_ASAP7_75t_R \u_reg_reset.meta_reg  (
    .QN(meta_qn),
    .CLK(clk_reg),
    .D(one),
    .RESETN(rst_reg_n),
    .SETN(one)
  );
  INVx1_ASAP7_75t_R meta_inv (
    .A(meta_qn),
    .Y(meta)
  );
  DFFASRHQNx1_ASAP7_75t_R \u_reg_reset.rst_sync_n_reg  (
    .QN(reg_sync_qn),
    .CLK(clk_reg),
    .D(meta),
    .RESETN(rst_reg_n),
    .SETN(one)
  );
  INVx1_ASAP7_75t_R reg_sync_inv (
    .A(reg_sync_qn),
    .Y(rst_reg_sync_n)
  );

  AND2x2_ASAP7_75t_R state_and (
    .A(rst_reg_sync_n),
    .B(reg_req),
    .Y(state_d)
  );
  AND2x2_ASAP7_75t_R rac_req_and (
    .A(rst_reg_sync_n),
    .B(reg_req),
    .Y(rac_req_d)
  );
  AND2x2_ASAP7_75t_R reg_ack_and (
    .A(rst_reg_sync_n),
    .B(reg_done),
    .Y(reg_ack_d)
  );
  DFFHQNx1_ASAP7_75t_R \u_reg_port.state_reg  (
    .QN(state_qn),
    .CLK(clk_reg),
    .D(state_d)
  );
  DFFHQNx1_ASAP7_75t_R \u_reg_port.rac_req_reg  (
    .QN(rac_req_qn),
    .CLK(clk_reg),
    .D(rac_req_d)
  );
  DFFHQNx1_ASAP7_75t_R \u_reg_port.reg_ack_reg  (
    .QN(reg_ack_qn),
    .CLK(clk_reg),
    .D(reg_ack_d)
  );
  INVx1_ASAP7_75t_R state_inv (
    .A(state_qn),
    .Y(state)
  );
  INVx1_ASAP7_75t_R rac_req_inv (
    .A(rac_req_qn),
    .Y(rac_req)
  );
  INVx1_ASAP7_75t_R reg_ack_inv (
    .A(reg_ack_qn),
    .Y(reg_ack)
  );
endmodule

module kelowna(clk, clk_reg, rst_n, rst_reg_n, reg_req, reg_done, seq_stall, opnd_data_s0, opnd_data_s1,
    opnd_data_s2, opnd_data_s3, state, rac_req, reg_ack);
  input clk;
  input clk_reg;
  input rst_n;
  input rst_reg_n;
  input reg_req;
  input reg_done;
  output seq_stall;
  output [3:0] opnd_data_s0;
  output [3:0] opnd_data_s1;
  output [3:0] opnd_data_s2;
  output [3:0] opnd_data_s3;
  output state;
  output rac_req;
  output reg_ack;
  wire meta_qn;
  wire meta;
  wire core_sync_qn;
  wire rst_core_sync_n;
  wire station_qn;
  wire rst_station_n;
  wire alc_qn;
  wire rst_alc_n;
  wire strip_qn;
  wire rst_strip_n;
  wire [3:0] slice_qn;
  wire [3:0] rst_slice_n;
  wire reg_meta_qn;
  wire reg_meta;
  wire reg_sync_qn;
  wire rst_reg_sync_n;
  wire state_d;
  wire rac_req_d;
  wire reg_ack_d;
  wire state_qn;
  wire rac_req_qn;
  wire reg_ack_qn;

  DFFHQNx1_ASAP7_75t_R \u_core_reset.meta_reg  (
    .QN(meta_qn),
    .CLK(clk),
    .D(rst_n)
  );
  INVx1_ASAP7_75t_R meta_inv (
    .A(meta_qn),
    .Y(meta)
  );
  DFFHQNx1_ASAP7_75t_R \u_core_reset.rst_sync_n_reg  (
    .QN(core_sync_qn),
    .CLK(clk),
    .D(meta)
  );
  INVx1_ASAP7_75t_R core_sync_inv (
    .A(core_sync_qn),
    .Y(rst_core_sync_n)
  );

  DFFHQNx1_ASAP7_75t_R rst_station_n_reg (
    .QN(station_qn),
    .CLK(clk),
    .D(rst_core_sync_n)
  );
  INVx1_ASAP7_75t_R station_inv (
    .A(station_qn),
    .Y(rst_station_n)
  );

  DFFHQNx1_ASAP7_75t_R rst_alc_n_reg (
    .QN(alc_qn),
    .CLK(clk),
    .D(rst_station_n)
  );
  INVx1_ASAP7_75t_R alc_inv (
    .A(alc_qn),
    .Y(rst_alc_n)
  );
  DFFHQNx1_ASAP7_75t_R rst_strip_n_reg (
    .QN(strip_qn),
    .CLK(clk),
    .D(rst_station_n)
  );
  INVx1_ASAP7_75t_R strip_inv (
    .A(strip_qn),
    .Y(rst_strip_n)
  );
  DFFHQNx1_ASAP7_75t_R \rst_slice_n_reg[0]  (
    .QN(slice_qn[0]),
    .CLK(clk),
    .D(rst_station_n)
  );
  DFFHQNx1_ASAP7_75t_R \rst_slice_n_reg[1]  (
    .QN(slice_qn[1]),
    .CLK(clk),
    .D(rst_station_n)
  );
  DFFHQNx1_ASAP7_75t_R \rst_slice_n_reg[2]  (
    .QN(slice_qn[2]),
    .CLK(clk),
    .D(rst_station_n)
  );
  DFFHQNx1_ASAP7_75t_R \rst_slice_n_reg[3]  (
    .QN(slice_qn[3]),
    .CLK(clk),
    .D(rst_station_n)
  );
  INVx1_ASAP7_75t_R slice_inv_0 (
    .A(slice_qn[0]),
    .Y(rst_slice_n[0])
  );
  INVx1_ASAP7_75t_R slice_inv_1 (
    .A(slice_qn[1]),
    .Y(rst_slice_n[1])
  );
  INVx1_ASAP7_75t_R slice_inv_2 (
    .A(slice_qn[2]),
    .Y(rst_slice_n[2])
  );
  INVx1_ASAP7_75t_R slice_inv_3 (
    .A(slice_qn[3]),
    .Y(rst_slice_n[3])
  );

  alc u_alc (
    .clk(clk),
    .rst_n(rst_alc_n),
    .rac_req(rac_req),
    .seq_stall(seq_stall)
  );
  slice u_slice0 (
    .clk(clk),
    .rst_n(rst_slice_n[0]),
    .opnd_data(opnd_data_s0)
  );
  slice u_slice1 (
    .clk(clk),
    .rst_n(rst_slice_n[1]),
    .opnd_data(opnd_data_s1)
  );
  slice u_slice2 (
    .clk(clk),
    .rst_n(rst_slice_n[2]),
    .opnd_data(opnd_data_s2)
  );
  slice u_slice3 (
    .clk(clk),
    .rst_n(rst_slice_n[3]),
    .opnd_data(opnd_data_s3)
  );

  DFFHQNx1_ASAP7_75t_R \u_reg_reset.meta_reg  (
    .QN(reg_meta_qn),
    .CLK(clk_reg),
    .D(rst_reg_n)
  );
  INVx1_ASAP7_75t_R reg_meta_inv (
    .A(reg_meta_qn),
    .Y(reg_meta)
  );
  DFFHQNx1_ASAP7_75t_R \u_reg_reset.rst_sync_n_reg  (
    .QN(reg_sync_qn),
    .CLK(clk_reg),
    .D(reg_meta)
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

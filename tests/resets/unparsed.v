module kelowna(clk, rst_n, q);
  input clk;
  input rst_n;
  output q;
  wire meta_qn;
  wire meta;
  wire q_qn;
  supply0 zero;

  DFFHQNx1_ASAP7_75t_R meta_reg (
    .QN(meta_qn),
    .CLK(clk),
    .D(rst_n)
  );
  INVx1_ASAP7_75t_R meta_inv (
    .A(meta_qn),
    .Y(meta)
  );
  DFFHQNx1_ASAP7_75t_R sync_reg (
    .QN(q_qn),
    .CLK(clk),
    .D(meta)
  );
  INVx1_ASAP7_75t_R q_inv (
    .A(q_qn),
    .Y(q)
  );
endmodule

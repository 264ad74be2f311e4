module kelowna(clk, rst_n, q);
  input clk;
  input rst_n;
  output q;
  wire meta_qn;

  DFFHQNx1_ASAP7_75t_R meta_reg (
    .QN(meta_qn),
    .CLK(clk),
    .D(rst_n)
  );
  SYNCx2_ASAP7_75t_R sync_reg (
    .CLK(clk),
    .D(meta_qn),
    .QN(q)
  );
endmodule

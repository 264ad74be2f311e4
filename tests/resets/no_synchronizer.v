module kelowna(clk, rst_n, d, q);
  input clk;
  input rst_n;
  input d;
  output q;
  wire one;
  wire q_qn;

  TIEHIx1_ASAP7_75t_R tie_one (
    .H(one)
  );
  DFFASRHQNx1_ASAP7_75t_R q_reg (
    .QN(q_qn),
    .CLK(clk),
    .D(d),
    .RESETN(rst_n),
    .SETN(one)
  );
  INVx1_ASAP7_75t_R q_inv (
    .A(q_qn),
    .Y(q)
  );
endmodule

module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg open;

  /* verilator lint_off LATCH */
  always @(*) begin
    if (!CLK)
      open = ENA | SE;
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & open;

endmodule

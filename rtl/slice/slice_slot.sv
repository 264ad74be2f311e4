module slice_slot
  import kelowna_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic [SLOT_CTL_W-1:0] control,
  input  logic [VEC_W-1:0]      even,
  input  logic [VEC_W-1:0]      odd,
  input  logic [VEC_W-1:0]      constant,
  input  logic [VEC_W-1:0]      forward1,
  input  logic [VEC_W-1:0]      forward2,
  output logic [WORD_W-1:0]     operand
);

  logic [WORD_W-1:0] sources [32];
  logic [WORD_W-1:0] source;
  logic [WORD_W-1:0] value;
  logic              gated_clk;

  // source words by select code
  for (genvar c = 0; c < 4; c++) begin : g_component
    assign sources[SEL_EVEN + c] = even[WORD_W*c +: WORD_W];
    assign sources[SEL_ODD + c] = odd[WORD_W*c +: WORD_W];
    assign sources[SEL_CONST + c] = constant[WORD_W*c +: WORD_W];
    assign sources[SEL_FWD1 + c] = forward1[WORD_W*c +: WORD_W];
    assign sources[SEL_FWD2 + c] = forward2[WORD_W*c +: WORD_W];
  end

  for (genvar c = SEL_ZERO; c < 32; c++) begin : g_zero
    assign sources[c] = '0;
  end

  assign source = sources[control[SLOT_SEL +: SEL_W]];

  // absolute value, then negate
  assign value[WORD_W-2:0] = source[WORD_W-2:0];
  assign value[WORD_W-1] = (source[WORD_W-1] & ~control[SLOT_ABS]) ^ control[SLOT_NEG];

  // operand register, loads only with its load bit
  clock_gate u_gate (
    .clk         (clk),
    .enable      (control[SLOT_LOAD]),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    operand <= value;
  end

endmodule

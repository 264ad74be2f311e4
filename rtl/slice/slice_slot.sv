module slice_slot
  import kelowna_pkg::*;
(
  input  logic [SEL_W-1:0]  select,
  input  logic              negate,
  input  logic              absolute,
  input  logic [VEC_W-1:0]  even,
  input  logic [VEC_W-1:0]  odd,
  input  logic [VEC_W-1:0]  constant,
  input  logic [VEC_W-1:0]  forward1,
  input  logic [VEC_W-1:0]  forward2,
  output logic [WORD_W-1:0] value
);

  logic [WORD_W-1:0] sources [32];
  logic [WORD_W-1:0] source;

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

  assign source = sources[select];

  // absolute value, then negate
  assign value[WORD_W-2:0] = source[WORD_W-2:0];
  assign value[WORD_W-1] = (source[WORD_W-1] & ~absolute) ^ negate;

endmodule

module slice_debug
  import kelowna_pkg::*;
(
  input  logic                   clk,
  input  logic [LANES-1:0]       enable,
  input  logic [LANES-1:0][3:0]  index,
  input  logic [LANES*VEC_W-1:0] even,
  input  logic [LANES*VEC_W-1:0] odd,
  input  logic [LANES*VEC_W-1:0] forward1,
  input  logic [LANES*VEC_W-1:0] forward2,
  output logic [WORD_W-1:0]      word
);

  // each lane selects with its own index: source (even, odd, forwarding 1, forwarding 2), component
  logic [LANES-1:0][WORD_W-1:0] lane_word;
  logic [WORD_W-1:0]            merged;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [WORD_W-1:0] words [16];

    for (genvar c = 0; c < 4; c++) begin : g_component
      assign words[c] = even[VEC_W*l + WORD_W*c +: WORD_W];
      assign words[4 + c] = odd[VEC_W*l + WORD_W*c +: WORD_W];
      assign words[8 + c] = forward1[VEC_W*l + WORD_W*c +: WORD_W];
      assign words[12 + c] = forward2[VEC_W*l + WORD_W*c +: WORD_W];
    end

    assign lane_word[l] = enable[l] ? words[index[l]] : '0;
  end

  // only the addressed lane is enabled
  always_comb begin
    merged = '0;
    for (int l = 0; l < LANES; l++) begin
      merged = merged | lane_word[l];
    end
  end

  always_ff @(posedge clk) begin
    word <= merged;
  end

endmodule

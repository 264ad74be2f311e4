module slice_debug
  import kelowna_pkg::*;
(
  input  logic                   clk,
  input  logic                   enable,
  input  logic [5:0]             index,
  input  logic [LANES*VEC_W-1:0] even,
  input  logic [LANES*VEC_W-1:0] odd,
  input  logic [LANES*VEC_W-1:0] forward1,
  input  logic [LANES*VEC_W-1:0] forward2,
  output logic [WORD_W-1:0]      word
);

  // index is lane, source (even, odd, forwarding 1, forwarding 2), component
  logic [WORD_W-1:0] words [64];

  for (genvar l = 0; l < PIXELS; l++) begin : g_lane
    for (genvar c = 0; c < 4; c++) begin : g_component
      if (l < LANES) begin : g_used
        assign words[16*l + c] = even[VEC_W*l + WORD_W*c +: WORD_W];
        assign words[16*l + 4 + c] = odd[VEC_W*l + WORD_W*c +: WORD_W];
        assign words[16*l + 8 + c] = forward1[VEC_W*l + WORD_W*c +: WORD_W];
        assign words[16*l + 12 + c] = forward2[VEC_W*l + WORD_W*c +: WORD_W];
      end else begin : g_unused
        assign words[16*l + c] = '0;
        assign words[16*l + 4 + c] = '0;
        assign words[16*l + 8 + c] = '0;
        assign words[16*l + 12 + c] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    word <= enable ? words[index] : '0;
  end

endmodule

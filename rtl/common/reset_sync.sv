module reset_sync #(
  parameter int CLEARED = 1
) (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  // The first CLEARED flip-flops are cleared at once, so a reset of any
  // length is caught and held for CLEARED edges. The last flip-flop samples
  // them, so the output falls and rises only at a clock edge and feeds the
  // registers behind it a settled level.
  logic [CLEARED-1:0] cleared;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      cleared <= '0;
    end else begin
      cleared <= (cleared << 1) | CLEARED'(1);
    end
  end

  always_ff @(posedge clk) begin
    rst_sync_n <= cleared[CLEARED-1];
  end

endmodule

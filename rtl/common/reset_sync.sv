module reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  // The first flip-flop is cleared at once, so a reset of any length is
  // caught. The second samples it, so the output falls and rises only at a
  // clock edge and has a cycle to settle before the registers behind it.
  logic meta;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      meta <= 1'b0;
    end else begin
      meta <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    rst_sync_n <= meta;
  end

endmodule

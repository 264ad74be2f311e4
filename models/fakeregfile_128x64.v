module fakeregfile_128x64 (
  input             rclk,
  input             wclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] mem [0:127];

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // a write port that is enabled with its clock high at the read edge is taken
  // as sharing that edge (the wrapper drives both clocks from one net), and the
  // bits that it writes read as X
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && wclk && waddr_in == raddr_in)
        rdata_out <= (mem[raddr_in] & ~wmask_in) | ({64{1'bx}} & wmask_in);
      else
        rdata_out <= mem[raddr_in];
    end
  end

endmodule

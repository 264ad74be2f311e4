module top_reg_port
  import kelowna_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rst_sync_n,

  input  logic              reg_req,
  input  logic              reg_we,
  input  logic [15:0]       reg_addr,
  input  logic [WORD_W-1:0] reg_wdata,
  output logic              reg_ack,
  output logic [WORD_W-1:0] reg_rdata,

  output logic              rac_req,
  output logic              rac_we,
  output logic [15:0]       rac_addr,
  output logic [WORD_W-1:0] rac_wdata,
  input  logic              rac_ack,
  input  logic [WORD_W-1:0] rac_rdata
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] BUSY = 3'd1;
  localparam logic [2:0] DONE = 3'd2;
  localparam logic [2:0] DRAIN = 3'd3;
  localparam logic [2:0] WAKE = 3'd4;

  logic [2:0] state;
  logic request;
  logic request_seen;
  logic ack_seen;
  logic ack_raised;

  // core acknowledge
  // The synchronizer is never cleared, so that it still follows the core's
  // acknowledge when the register-port reset ends and DRAIN can trust it.
  sync_cell u_ack_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rac_ack),
    .q     (ack_seen)
  );

  // request
  // rst_n reaches the handshake at the third edge after rst_reg_n falls. A
  // request must be registered at two edges before it is served, so that one
  // raised after a pulse of rst_reg_n meets that reset before rac_req rises.
  // Both registers are cleared with the handshake, so that the first request
  // after a reset takes its own fields.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      request_seen <= 1'b0;
    end else begin
      request <= reg_req;
      request_seen <= request;
    end
  end

  // handshake
  // rac_req falls as soon as the acknowledge is seen, so that a core reset
  // after that point cannot make the same access a second time.
  // A reset can withdraw rac_req while the core is about to acknowledge it.
  // The core drops that acknowledge within one cycle here, but ack_seen
  // shows it two cycles late, so WAKE holds off DRAIN for one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAKE;
      rac_req <= 1'b0;
      ack_raised <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request && request_seen) begin
            state <= BUSY;
            rac_req <= 1'b1;
          end
        end
        BUSY: begin
          if (ack_seen) begin
            state <= DONE;
            rac_req <= 1'b0;
            ack_raised <= 1'b1;
          end
        end
        DONE: begin
          if (!request) begin
            state <= DRAIN;
            ack_raised <= 1'b0;
          end
        end
        DRAIN: begin
          if (!ack_seen) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= DRAIN;
        end
      endcase
    end
  end

  // The handshake can still raise ack_raised in the two cycles before rst_n
  // reaches it, when the initiator may already be out of reset and waiting
  // for a new request. rst_sync_n falls at the first edge after rst_reg_n,
  // so reg_ack is held low from that edge.
  assign reg_ack = ack_raised & rst_sync_n & rst_n;

  // request word
  // It is taken at the edge that registers the request and held while the
  // request or rac_req is high. The initiator may drive any fields once it
  // is in reset, and the handshake may still serve a request registered
  // before that, with the fields that came with it.
  always_ff @(posedge clk) begin
    if (!request && !rac_req) begin
      rac_we <= reg_we;
      rac_addr <= reg_addr;
      rac_wdata <= reg_wdata;
    end
  end

  // read data
  always_ff @(posedge clk) begin
    if (state == BUSY && ack_seen) begin
      reg_rdata <= rac_rdata;
    end
  end

endmodule

`timescale 1ns / 1ps

module xcheck_tb;
  import kelowna_pkg::*;

  localparam real RESET_NS = 20.0;
  localparam int ASSERT_BOUND = 6;
  localparam int RELEASE_BOUND = 10;
  localparam int REG_ASSERT_BOUND = 2;
  localparam int RUN_CYCLES = 1000;
  localparam int REPORT_LIMIT = 20;

  logic clk;
  logic clk_reg;
  logic rst_n;
  logic rst_reg_n;
  logic seq_valid;
  logic [PAIR_W-1:0] seq_pair;
  logic seq_stall;
  logic [1:0] opnd_valid_s0;
  logic [1:0] opnd_valid_s1;
  logic [1:0] opnd_valid_s2;
  logic [1:0] opnd_valid_s3;
  logic [LANES*LANE_OPND_W-1:0] opnd_data_s0;
  logic [LANES*LANE_OPND_W-1:0] opnd_data_s1;
  logic [LANES*LANE_OPND_W-1:0] opnd_data_s2;
  logic [LANES*LANE_OPND_W-1:0] opnd_data_s3;
  logic [LANES*LANE_RES_W-1:0] res_data;
  logic cload_valid;
  logic [$clog2(CONSTS)-1:0] cload_addr;
  logic [VEC_W-1:0] cload_data;
  logic cload_ready;
  logic reg_req;
  logic reg_we;
  logic [15:0] reg_addr;
  logic [WORD_W-1:0] reg_wdata;
  logic reg_ack;
  logic [WORD_W-1:0] reg_rdata;
  logic scan_en;
  logic [TOP_CHAINS-1:0] scan_in;
  logic [TOP_CHAINS-1:0] scan_out;

  kelowna dut (
    .clk           (clk),
    .clk_reg       (clk_reg),
    .rst_n         (rst_n),
    .rst_reg_n     (rst_reg_n),
    .seq_valid     (seq_valid),
    .seq_pair      (seq_pair),
    .seq_stall     (seq_stall),
    .opnd_valid_s0 (opnd_valid_s0),
    .opnd_valid_s1 (opnd_valid_s1),
    .opnd_valid_s2 (opnd_valid_s2),
    .opnd_valid_s3 (opnd_valid_s3),
    .opnd_data_s0  (opnd_data_s0),
    .opnd_data_s1  (opnd_data_s1),
    .opnd_data_s2  (opnd_data_s2),
    .opnd_data_s3  (opnd_data_s3),
    .res_data_s0   (res_data),
    .res_data_s1   (res_data),
    .res_data_s2   (res_data),
    .res_data_s3   (res_data),
    .cload_valid   (cload_valid),
    .cload_addr    (cload_addr),
    .cload_data    (cload_data),
    .cload_ready   (cload_ready),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks
  initial begin
    clk = 1'b0;
    forever begin
      #0.417 clk = 1'b1;
      #0.416 clk = 1'b0;
    end
  end

  initial begin
    clk_reg = 1'b0;
    #1.732;
    forever begin
      clk_reg = 1'b1;
      #2.5 clk_reg = 1'b0;
      #2.5;
    end
  end

  // Idle stimulus. The data inputs that an idle port ignores are driven X,
  // so that only the valid and request inputs can make a control output known.
  initial begin
    rst_n = 1'b1;
    rst_reg_n = 1'b1;
    seq_valid = 1'b0;
    seq_pair = 'x;
    res_data = 'x;
    cload_valid = 1'b0;
    cload_addr = 'x;
    cload_data = 'x;
    reg_req = 1'b0;
    reg_we = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    scan_en = 1'b0;
    scan_in = '0;
    #1;
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    rst_reg_n = 1'b1;
  end

  // checks
  int core_cycle;
  int reg_cycle;
  int core_checks;
  int reg_checks;
  int failures;
  int released_at;
  int ready_at;
  bit released;

  function automatic string control_state();
    return $sformatf("seq_stall=%b cload_ready=%b opnd_valid=%b/%b/%b/%b", seq_stall, cload_ready,
                     opnd_valid_s0, opnd_valid_s1, opnd_valid_s2, opnd_valid_s3);
  endfunction

  function automatic int unknown_bits(input logic [LANES*LANE_OPND_W-1:0] word);
    int count;
    count = 0;
    foreach (word[i]) begin
      if ($isunknown(word[i]))
        count++;
    end
    return count;
  endfunction

  initial begin
    core_cycle = 0;
    core_checks = 0;
    failures = 0;
    released = 1'b0;
    released_at = -1;
    @(negedge rst_n);
    $display("at reset assertion: %s reg_ack=%b", control_state(), reg_ack);
    forever begin
      @(negedge clk);
      core_cycle++;
      if (core_cycle < ASSERT_BOUND)
        continue;
      core_checks++;
      if ($isunknown({seq_stall, cload_ready, opnd_valid_s0, opnd_valid_s1, opnd_valid_s2, opnd_valid_s3})) begin
        failures++;
        if (failures <= REPORT_LIMIT)
          $error("core cycle %0d (%s reset): unknown control output: %s", core_cycle,
                 rst_n ? "after" : "in", control_state());
      end
      if (rst_n && released_at < 0)
        released_at = core_cycle;
      if (released_at >= 0 && !released && seq_stall === 1'b0 && cload_ready === 1'b1) begin
        released = 1'b1;
        ready_at = core_cycle;
      end
    end
  end

  initial begin
    reg_cycle = 0;
    reg_checks = 0;
    @(negedge rst_reg_n);
    forever begin
      @(negedge clk_reg);
      reg_cycle++;
      if (reg_cycle < REG_ASSERT_BOUND)
        continue;
      reg_checks++;
      if ($isunknown(reg_ack)) begin
        failures++;
        if (failures <= REPORT_LIMIT)
          $error("clk_reg cycle %0d (%s reset): reg_ack=%b", reg_cycle, rst_reg_n ? "after" : "in", reg_ack);
      end
    end
  end

  initial begin
    @(posedge rst_n);
    repeat (RELEASE_BOUND) @(negedge clk);
    if (!released)
      $error("seq_stall and cload_ready not released %0d cycles after rst_n rose: %s", RELEASE_BOUND,
             control_state());
    repeat (RUN_CYCLES) @(negedge clk);

    $display("opnd_data unknown bits after the run: %0d %0d %0d %0d of %0d each (not reset, data only)",
             unknown_bits(opnd_data_s0), unknown_bits(opnd_data_s1), unknown_bits(opnd_data_s2),
             unknown_bits(opnd_data_s3), LANES * LANE_OPND_W);
    $display("reg_rdata after the run: %h (not reset, data only)", reg_rdata);
    $display("checked %0d core cycles and %0d clk_reg cycles, rst_n high from core cycle %0d, ready from %0d",
             core_checks, reg_checks, released_at, ready_at);
    if (failures != 0 || !released || core_checks < RUN_CYCLES || reg_checks == 0) begin
      $error("XCHECK FAIL: %0d unknown control outputs", failures);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule

`timescale 1ns / 1ps

module pairs_tb;
  import kelowna_pkg::*;

  localparam int WINDOW = 24;
  localparam int FIRST_OFFSET = 8;
  localparam int REG_LEAD = 6;
  localparam int CLOCKS_PER_REG = 6;
  localparam int SETTLE = 32;
  localparam int TRIAL_LIMIT = 200;
  localparam int DRIFT_LIMIT = 600;
  localparam int WAIT_LIMIT = 100;

  logic clk;
  logic clk_reg;
  logic rst_n;
  logic rst_reg_n;
  logic seq_valid;
  logic [PAIR_W-1:0] seq_pair;
  logic seq_stall;
  logic [1:0] opnd_valid [SLICES];
  logic [LANES*LANE_OPND_W-1:0] opnd_data [SLICES];
  logic [LANES*LANE_RES_W-1:0] res_data [SLICES];
  logic cload_valid;
  logic [7:0] cload_addr;
  logic [VEC_W-1:0] cload_data;
  logic cload_ready;
  logic reg_req;
  logic reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [TOP_CHAINS-1:0] scan_out;

  kelowna dut (
    .clk(clk),
    .clk_reg(clk_reg),
    .rst_n(rst_n),
    .rst_reg_n(rst_reg_n),
    .seq_valid(seq_valid),
    .seq_pair(seq_pair),
    .seq_stall(seq_stall),
    .opnd_valid_s0(opnd_valid[0]),
    .opnd_valid_s1(opnd_valid[1]),
    .opnd_valid_s2(opnd_valid[2]),
    .opnd_valid_s3(opnd_valid[3]),
    .opnd_data_s0(opnd_data[0]),
    .opnd_data_s1(opnd_data[1]),
    .opnd_data_s2(opnd_data[2]),
    .opnd_data_s3(opnd_data[3]),
    .res_data_s0(res_data[0]),
    .res_data_s1(res_data[1]),
    .res_data_s2(res_data[2]),
    .res_data_s3(res_data[3]),
    .cload_valid(cload_valid),
    .cload_addr(cload_addr),
    .cload_data(cload_data),
    .cload_ready(cload_ready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  int errors;
  int trials;
  logic streaming;
  int stream_clocks;
  int issued;
  logic covered [2][WINDOW];
  int slip [2];

  initial begin
    clk = 1'b0;
    forever begin
      #0.417;
      clk = 1'b1;
      #0.416;
      clk = 1'b0;
    end
  end

  initial begin
    clk_reg = 1'b0;
    #1.732;
    forever begin
      clk_reg = 1'b1;
      #2.5;
      clk_reg = 1'b0;
      #2.5;
    end
  end

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR LANES=%0d %s", LANES, text);
  endfunction

  function automatic int open_offset(input logic phase);
    for (int i = 0; i < WINDOW; i++) begin
      if (!covered[phase][i])
        return FIRST_OFFSET + i;
    end
    return -1;
  endfunction

  function automatic string level(input logic phase);
    if (phase)
      return "high";
    return "low";
  endfunction

  function automatic logic [PAIR_W-1:0] idle_pair();
    logic [PAIR_W-1:0] word;
    word = PAIR_W'({$urandom, $urandom, $urandom, $urandom});
    word[PAIR_VEC_EN] = 1'b0;
    word[PAIR_SCA_EN] = 1'b0;
    return word;
  endfunction

  // pairs with neither operation, a new one whenever seq_stall is low
  always @(negedge clk) begin
    if (streaming) begin
      stream_clocks++;
      if (!seq_stall) begin
        seq_pair = idle_pair();
        issued++;
      end
      seq_valid = 1'b1;
    end else begin
      seq_valid = 1'b0;
    end
  end

  // Call at a falling edge of clk_reg. The request is taken at the next rising
  // edge and passed to the core at the one after it, so that is where phase
  // reads clk.
  task automatic access(input logic write, input logic [15:0] addr, output logic [31:0] data,
                        output logic phase);
    reg_we = write;
    reg_addr = addr;
    reg_wdata = $urandom;
    reg_req = 1'b1;
    @(posedge clk_reg);
    @(posedge clk_reg);
    phase = clk;
    for (int waited = 0; waited < WAIT_LIMIT && !reg_ack; waited++)
      @(negedge clk_reg);
    if (!reg_ack)
      fail($sformatf("no acknowledge for %h", addr));
    data = reg_rdata;
    reg_req = 1'b0;
    for (int waited = 0; waited < WAIT_LIMIT && reg_ack; waited++)
      @(negedge clk_reg);
  endtask

  // clk_reg drifts 2 ps a cycle against clk, so each write aims at an offset
  // still open for the phase seen now, corrected by the last miss in slip. An
  // offset counts falling edges of clk from the first pair to the request.
  task automatic sweep();
    logic [31:0] data;
    logic [31:0] returned;
    logic [31:0] left;
    logic phase;
    logic guess;
    logic spare;
    int target;
    int lead;
    int offset;
    left = '0;
    for (trials = 0; trials < TRIAL_LIMIT; trials++) begin
      target = -1;
      for (int waited = 0; waited < DRIFT_LIMIT && target < 0; waited++) begin
        if (open_offset(1'b0) < 0 && open_offset(1'b1) < 0)
          return;
        @(posedge clk_reg);
        guess = clk;
        target = open_offset(guess);
      end
      if (target < 0)
        return;

      // clear while idle
      @(negedge clk_reg);
      access(1'b1, 16'h0003, data, spare);
      if (data !== left)
        fail($sformatf("the clear returned %0d, with %0d left by the read before it", data, left));
      issued = 0;
      stream_clocks = 0;

      // pairs from a chosen clock, the write at a falling edge of clk_reg
      lead = REG_LEAD * CLOCKS_PER_REG - target + slip[guess];
      @(negedge clk_reg);
      fork
        begin
          repeat (lead) @(posedge clk);
          streaming = 1'b1;
        end
      join_none
      repeat (REG_LEAD) @(negedge clk_reg);
      offset = stream_clocks;
      access(1'b1, 16'h0003, returned, phase);
      slip[phase] = offset - (REG_LEAD * CLOCKS_PER_REG - lead);
      @(posedge clk);
      streaming = 1'b0;

      // count left once idle
      repeat (SETTLE) @(negedge clk);
      @(negedge clk_reg);
      access(1'b0, 16'h0003, left, spare);
      if (returned + left !== 32'(issued))
        fail($sformatf("write at offset %0d, clk %s: returned %0d and left %0d, against %0d pairs issued",
                       offset, level(phase), returned, left, issued));
      if (offset >= FIRST_OFFSET && offset < FIRST_OFFSET + WINDOW)
        covered[phase][offset - FIRST_OFFSET] = 1'b1;
    end
  endtask

  initial begin
    errors = 0;
    streaming = 1'b0;
    stream_clocks = 0;
    issued = 0;
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    seq_valid = 1'b0;
    seq_pair = '0;
    cload_valid = 1'b0;
    cload_addr = '0;
    cload_data = '0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    for (int s = 0; s < SLICES; s++)
      res_data[s] = '0;
    for (int phase = 0; phase < 2; phase++) begin
      slip[phase] = 0;
      for (int i = 0; i < WINDOW; i++)
        covered[phase][i] = 1'b0;
    end
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (40) @(negedge clk);

    sweep();

    for (int phase = 0; phase < 2; phase++) begin
      for (int i = 0; i < WINDOW; i++) begin
        if (!covered[phase][i])
          fail($sformatf("no write at offset %0d with clk %s", FIRST_OFFSET + i, level(phase)));
      end
    end
    $display("LANES=%0d: %0d writes, offsets %0d to %0d, clk_reg rising with clk high and low", LANES, trials,
             FIRST_OFFSET, FIRST_OFFSET + WINDOW - 1);
    if (errors == 0)
      $display("PAIRS PASS");
    else
      $display("PAIRS FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #400us;
    $display("ERROR time limit");
    $display("PAIRS FAIL");
    $finish;
  end

endmodule

`timescale 1ns / 1ps

module regtime_tb;
  import kelowna_pkg::*;

  localparam int ACK_EDGE = 5;
  localparam int WAIT_LIMIT = 40;
  localparam int FALL_LIMIT = 8;
  localparam int ROUNDS = 8;
  localparam int BASE_ACCESSES = 4;
  localparam int RANDOM_UNMAPPED = 3;
  localparam int MOST_GAP = 2;
  localparam int STREAM = 40;
  localparam int SETTLE = 60;
  localparam int CLOCK_SETTLE = 4;
  localparam int RATIOS [3] = '{5, 6, 7};
  localparam real CLK_HIGH = 0.417;
  localparam real CLK_LOW = 0.416;
  localparam real SAMPLE_DELAY = 0.02;
  localparam real REG_PHASE = 0.4;

  localparam logic [31:0] ID_VALUE = 32'h4B52_4601;
  localparam logic [31:0] PARAMS_VALUE = {8'd0, 8'd4, 8'(ALU_LATENCY), 8'(LANES)};

  typedef struct packed {
    logic write;
    logic [15:0] addr;
    logic [31:0] data;
  } fields_t;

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
  int checked;
  int streamed_checks;
  int ratio = RATIOS[0];
  string setting;
  logic streaming;
  int accepted;
  logic [31:0] base [GROUPS];
  logic [31:0] returned;
  logic [31:0] pairs_floor;

  // clocks
  // Both come from one process of plain delays. Verilator lost falling edges
  // of clk when clk_reg was timed from a wait on clk and met them.
  // The simulation has no crossing delay, and where a clk edge comes within
  // about 0.2 clk periods of a clk_reg edge the acknowledge may take one more
  // clk_reg edge. clk_reg therefore rises REG_PHASE, about half a clk period,
  // after clk, which leaves 0.4 ns either side at five clk periods.
  initial begin
    int edges;
    clk = 1'b0;
    clk_reg = 1'b0;
    forever begin
      edges = ratio;
      for (int k = 0; k < edges; k++) begin
        #(CLK_LOW);
        clk = 1'b1;
        #(REG_PHASE);
        if (k == 0)
          clk_reg = 1'b1;
        else if (k == edges / 2)
          clk_reg = 1'b0;
        #(CLK_HIGH - REG_PHASE);
        clk = 1'b0;
      end
    end
  end

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR LANES=%0d %s, %s", LANES, setting, text);
  endfunction

  function automatic logic [31:0] kept(input logic [31:0] value);
    return value & 32'h0000_00fe;
  endfunction

  function automatic logic base_address(input logic [15:0] addr);
    return addr[15:4] == 12'h010;
  endfunction

  // any word outside the map, and outside both port windows
  function automatic logic [15:0] unmapped_address();
    logic [15:0] addr;
    do
      addr = 16'($urandom);
    while (addr < 16'h0004 || base_address(addr) || addr[15:10] == 6'b000100 || addr[15:14] == 2'b10);
    return addr;
  endfunction

  function automatic fields_t read_of(input logic [15:0] addr);
    return '{1'b0, addr, $urandom};
  endfunction

  function automatic fields_t write_of(input logic [15:0] addr);
    return '{1'b1, addr, $urandom};
  endfunction

  function automatic string describe(input fields_t word);
    if (word.write)
      return $sformatf("write of %h to %h", word.data, word.addr);
    return $sformatf("read of %h", word.addr);
  endfunction

  function automatic logic [PAIR_W-1:0] idle_pair();
    logic [PAIR_W-1:0] word;
    word = PAIR_W'({$urandom, $urandom, $urandom, $urandom});
    word[PAIR_VEC_EN] = 1'b0;
    word[PAIR_SCA_EN] = 1'b0;
    return word;
  endfunction

  // idle pairs, counted as they are taken
  always @(negedge clk) begin
    if (streaming) begin
      if (!seq_stall) begin
        seq_pair = idle_pair();
        accepted++;
      end
      seq_valid = 1'b1;
    end else begin
      seq_valid = 1'b0;
    end
  end

  task automatic after_edge();
    @(posedge clk_reg);
    #(SAMPLE_DELAY);
  endtask

  // PAIRS
  // Once the pairs have settled, PAIRS holds every pair taken less all that
  // the writes returned. While pairs stream it can only lag that, and it
  // never falls between two writes.
  function automatic void check_pairs(input fields_t word, input logic [31:0] data, input logic exact);
    logic [31:0] most;
    most = 32'(accepted) - returned;
    if (exact && data !== most)
      fail($sformatf("%s returns %0d, with %0d pairs counted", describe(word), data, most));
    else if (!exact && (data > most || data < pairs_floor))
      fail($sformatf("%s returns %0d, outside %0d to %0d", describe(word), data, pairs_floor, most));
    if (word.write) begin
      returned += data;
      pairs_floor = '0;
    end else begin
      pairs_floor = data;
    end
  endfunction

  function automatic void check_data(input fields_t word, input logic [31:0] data);
    logic [3:0] group;
    group = word.addr[3:0];
    if (word.addr == 16'h0003) begin
      check_pairs(word, data, !streaming);
    end else if (base_address(word.addr)) begin
      if (data !== base[group])
        fail($sformatf("%s returns %h, with %h held", describe(word), data, base[group]));
      if (word.write)
        base[group] = kept(word.data);
    end else if (word.addr == 16'h0000) begin
      if (data !== ID_VALUE)
        fail($sformatf("ID reads %h, not %h", data, ID_VALUE));
    end else if (word.addr == 16'h0001) begin
      if (data !== PARAMS_VALUE)
        fail($sformatf("PARAMS reads %h, not %h", data, PARAMS_VALUE));
    end else if (word.addr != 16'h0002) begin
      if (data !== '0)
        fail($sformatf("%s returns %h, not zero", describe(word), data));
    end
  endfunction

  // Call just after a rising edge of clk_reg, edge E. Returns just after the
  // first rising edge at which reg_ack is seen low again.
  task automatic access(input fields_t word);
    int edges;
    logic [31:0] data;

    reg_req = 1'b1;
    reg_we = word.write;
    reg_addr = word.addr;
    reg_wdata = word.data;

    // acknowledge at E+5
    edges = 0;
    do begin
      after_edge();
      edges++;
    end while (!reg_ack && edges < WAIT_LIMIT);
    data = reg_rdata;
    if (!reg_ack) begin
      fail($sformatf("no acknowledge for the %s", describe(word)));
    end else begin
      if (edges != ACK_EDGE)
        fail($sformatf("acknowledge for the %s at E+%0d", describe(word), edges));
      check_data(word, data);
    end
    checked++;
    if (streaming)
      streamed_checks++;

    // release
    reg_req = 1'b0;
    reg_we = 1'($urandom);
    reg_addr = 16'($urandom);
    reg_wdata = $urandom;
    edges = 0;
    while (reg_ack && edges < FALL_LIMIT) begin
      if (reg_rdata !== data)
        fail($sformatf("reg_rdata changes while reg_ack is high after the %s", describe(word)));
      after_edge();
      edges++;
    end
    if (reg_ack)
      fail($sformatf("reg_ack stays high after the %s", describe(word)));
  endtask

  // one of each kind, several BASE groups and unmapped words, in random order
  task automatic run_round();
    fields_t words [$];
    logic [15:0] unmapped [$] = '{16'h0004, 16'h0200, 16'h2000};

    repeat (RANDOM_UNMAPPED)
      unmapped.push_back(unmapped_address());
    foreach (unmapped[i])
      words.push_back(read_of(unmapped[i]));
    for (logic [15:0] addr = 16'h0000; addr <= 16'h0003; addr++)
      words.push_back(read_of(addr));
    words.push_back(read_of(16'h0003));
    words.push_back(write_of(16'h0003));
    repeat (BASE_ACCESSES) begin
      words.push_back(write_of(16'h0100 + 16'($urandom_range(GROUPS - 1))));
      words.push_back(read_of(16'h0100 + 16'($urandom_range(GROUPS - 1))));
    end
    words.shuffle();

    foreach (words[i]) begin
      access(words[i]);
      repeat ($urandom_range(MOST_GAP))
        after_edge();
    end
  endtask

  task automatic settle_pairs();
    @(posedge clk);
    streaming = 1'b0;
    repeat (SETTLE) @(posedge clk);
  endtask

  // One setting of the clocks. Without traffic a burst of pairs goes first,
  // so that PAIRS holds a count that a write must return; with traffic the
  // pairs stop at the end and PAIRS is read once they have settled.
  task automatic run_setting(input int edges, input logic traffic);
    string pairs_text;
    pairs_text = traffic ? "pairs streaming" : "no pairs";
    ratio = edges;
    setting = $sformatf("%0d clk periods per clk_reg period, %s", edges, pairs_text);
    repeat (CLOCK_SETTLE) @(posedge clk_reg);

    @(posedge clk);
    streaming = 1'b1;
    repeat (STREAM) @(posedge clk);
    if (!traffic)
      settle_pairs();

    after_edge();
    repeat (ROUNDS)
      run_round();

    if (traffic) begin
      settle_pairs();
      after_edge();
      access(read_of(16'h0003));
    end
  endtask

  initial begin
    string summary;

    errors = 0;
    checked = 0;
    streamed_checks = 0;
    accepted = 0;
    returned = '0;
    pairs_floor = '0;
    streaming = 1'b0;
    setting = "power-up";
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
    for (int g = 0; g < GROUPS; g++)
      base[g] = '0;

    // power-up reset
    repeat (4) @(posedge clk_reg);
    @(negedge clk_reg);
    rst_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (SETTLE) @(posedge clk);

    // each clock ratio, without and with pairs
    foreach (RATIOS[r])
      for (int traffic = 0; traffic < 2; traffic++)
        run_setting(RATIOS[r], 1'(traffic));

    summary = $sformatf("%0d accesses checked at 5, 6 and 7 clk periods per clk_reg period, %0d with pairs streaming",
                        checked, streamed_checks);
    summary = $sformatf("%s, %0d pairs taken", summary, accepted);
    if (checked == 0)
      fail("no access checked");
    if (errors == 0)
      $display("REGTIME PASS LANES=%0d: %s", LANES, summary);
    else
      $display("REGTIME FAIL LANES=%0d: %s, %0d errors", LANES, summary, errors);
    $finish;
  end

  initial begin
    #200us;
    $display("ERROR LANES=%0d time limit", LANES);
    $display("REGTIME FAIL LANES=%0d: time limit", LANES);
    $finish;
  end

endmodule

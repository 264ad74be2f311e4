`timescale 1ns / 1ps

module kelowna_tb;
  import kelowna_pkg::*;

  localparam int MAX_CYCLES = 32768;
  localparam int MAX_PAIRS = 8192;
  localparam int MAX_LOADS = 2048;
  localparam int MAX_REGS = 512;
  localparam int MAX_CANDS = 4096;
  localparam int LANE_COUNT = SLICES * PIXELS;
  localparam int RING = 64;

  localparam int RESET_ASSERT_BOUND = 6;
  localparam int RESET_RELEASE_BOUND = 10;
  localparam int REG_RESET_BOUND = 6;
  localparam int ACK_FALL_BOUND = 8;
  localparam int START_SLIP = 12;
  localparam int SPARE_CYCLES = 4000;

  localparam int RESULT_DISTANCE = 6;
  localparam int REFERENCE_LATENCY = 9;
  localparam int NOCHECK = -2;
  localparam int IDLE = -1;

  // case files
  logic [335:0] cycle_words [MAX_CYCLES];
  logic [191:0] pair_words [MAX_PAIRS];
  logic [223:0] load_words [MAX_LOADS];
  logic [223:0] reg_words [MAX_REGS];
  logic [31:0] cand_words [MAX_CANDS];
  logic [31:0] info_words [8];

  int n_cycles;
  int n_pairs;
  int n_loads;
  int n_regs;
  int n_cands;
  int flex_expected;

  // ports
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
  logic [LANES*LANE_RES_W-1:0] res_data_s0;
  logic [LANES*LANE_RES_W-1:0] res_data_s1;
  logic [LANES*LANE_RES_W-1:0] res_data_s2;
  logic [LANES*LANE_RES_W-1:0] res_data_s3;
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
  logic scan_en;
  logic [TOP_CHAINS-1:0] scan_in;
  logic [TOP_CHAINS-1:0] scan_out;

  kelowna dut (
    .clk(clk),
    .clk_reg(clk_reg),
    .rst_n(rst_n),
    .rst_reg_n(rst_reg_n),
    .seq_valid(seq_valid),
    .seq_pair(seq_pair),
    .seq_stall(seq_stall),
    .opnd_valid_s0(opnd_valid_s0),
    .opnd_valid_s1(opnd_valid_s1),
    .opnd_valid_s2(opnd_valid_s2),
    .opnd_valid_s3(opnd_valid_s3),
    .opnd_data_s0(opnd_data_s0),
    .opnd_data_s1(opnd_data_s1),
    .opnd_data_s2(opnd_data_s2),
    .opnd_data_s3(opnd_data_s3),
    .res_data_s0(res_data_s0),
    .res_data_s1(res_data_s1),
    .res_data_s2(res_data_s2),
    .res_data_s3(res_data_s3),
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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string test_name;
  string case_name;
  int seed;
  logic seeded;
  int errors;
  int reported;
  logic done;
  logic reg_done;
  int dut_cycle;
  int model_cycle;
  int offset;

  // checks counted
  int stall_checks;
  int slot_checks;
  int deliveries;
  int latency_checks;
  int reference_pairs;
  int forward1_reads;
  int forward2_reads;
  int flex_seen;
  int resets_seen;
  int reg_checked;
  int reg_latency_max;
  int pairs_sums;

  // figures over the steady window
  int window_cycles;
  int window_pairs;
  int window_sources;
  int last_counted;

  // shadow state, as written by the results that the bench returned
  logic [31:0] shadow_reg [LANE_COUNT][256][4];
  logic [31:0] shadow_const [256][4];
  logic [31:0] image [LANE_COUNT][SLOTS];
  logic [SLOTS-1:0] image_known;

  // issue cycle bookkeeping, indexed by DUT issue cycle
  int rec_of [RING];
  logic rec_skip [RING];
  logic res_pending [RING];
  int res_record [RING];
  logic [1:0] res_delivered [RING];
  logic [31:0] res_values [RING][LANE_COUNT][4];
  logic [LANES*LANE_RES_W-1:0] alu_out [8][SLICES];
  logic alu_set [8];

  int accept_edge [MAX_PAIRS];
  int accept_shift [MAX_PAIRS];
  int result_edge [RING];
  int next_pair;
  int next_load;
  int forward_latency_max;
  int input_latency_max;

  // core reset tracking
  logic core_reset_on;
  int reset_assert_cycle;
  int reset_release_cycle;
  int freeze_count;
  logic rst_n_prev;

  function automatic void fail(input string text);
    errors++;
    if (reported < 30) begin
      $display("ERROR cycle %0d model %0d: %s", dut_cycle, model_cycle, text);
      reported++;
    end
  endfunction

  function automatic logic [31:0] rotl(input logic [31:0] value, input int amount);
    return (value << amount) | (value >> (32 - amount));
  endfunction

  function automatic logic [31:0] alu_value(input logic [31:0] x, input logic [31:0] y,
                                            input logic [31:0] z, input int lane, input int which);
    logic [31:0] key;
    key = 32'h9E3779B9 * (4 * lane + which + 1);
    return (x ^ rotl(y, 7)) + rotl(z, 13) + key;
  endfunction

  function automatic logic [31:0] modify(input logic [31:0] value, input logic neg, input logic absolute);
    logic [31:0] result;
    result = value;
    if (absolute)
      result[31] = 1'b0;
    if (neg)
      result[31] = ~result[31];
    return result;
  endfunction

  function automatic logic [LANES*LANE_OPND_W-1:0] slice_data(input int s);
    case (s)
      0: return opnd_data_s0;
      1: return opnd_data_s1;
      2: return opnd_data_s2;
      default: return opnd_data_s3;
    endcase
  endfunction

  function automatic logic [1:0] slice_valid(input int s);
    case (s)
      0: return opnd_valid_s0;
      1: return opnd_valid_s1;
      2: return opnd_valid_s2;
      default: return opnd_valid_s3;
    endcase
  endfunction

  function automatic logic [31:0] dut_slot(input int lane, input int slot);
    logic [LANES*LANE_OPND_W-1:0] data;
    data = slice_data(lane / PIXELS);
    return data[32 * (SLOTS * (lane % PIXELS) + slot) +: 32];
  endfunction

  function automatic int source_count(input logic [PAIR_W-1:0] word);
    int count;
    count = 0;
    for (int i = 0; i < 3; i++) begin
      if (word[PAIR_VEC_EN] && word[PAIR_VSRC + VSRC_W * i + SRC_USED])
        count++;
      if (word[PAIR_SCA_EN] && word[PAIR_SSRC + SSRC_W * i + SRC_USED])
        count++;
    end
    return count;
  endfunction

  // case loading

  task automatic load_case();
    string path;
    path = {"tests/cases/", case_name};
    $readmemh({path, ".info.hex"}, info_words);
    n_cycles = int'(info_words[0]);
    n_pairs = int'(info_words[1]);
    n_loads = int'(info_words[2]);
    n_regs = int'(info_words[3]);
    n_cands = int'(info_words[4]);
    flex_expected = int'(info_words[5]);
    if (n_cycles == 0 || n_cycles > MAX_CYCLES || n_pairs > MAX_PAIRS || n_loads > MAX_LOADS ||
        n_regs > MAX_REGS || n_cands > MAX_CANDS) begin
      $display("ERROR case %s does not fit the bench (%0d cycles)", case_name, n_cycles);
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh({path, ".cycles.hex"}, cycle_words, 0, n_cycles - 1);
    $readmemh({path, ".pairs.hex"}, pair_words, 0, n_pairs > 0 ? n_pairs - 1 : 0);
    $readmemh({path, ".loads.hex"}, load_words, 0, n_loads > 0 ? n_loads - 1 : 0);
    $readmemh({path, ".regs.hex"}, reg_words, 0, n_regs > 0 ? n_regs - 1 : 0);
    $readmemh({path, ".cands.hex"}, cand_words, 0, n_cands > 0 ? n_cands - 1 : 0);
  endtask

  // clocks

  real period_ns;
  int period_ps;

  initial begin
    period_ns = 0.833;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    clk = 1'b0;
    forever begin
      #((period_ps - period_ps / 2) / 1000.0);
      clk = 1'b1;
      #((period_ps / 2) / 1000.0);
      clk = 1'b0;
    end
  end

  // clk_reg at 5 ns, started at an unrelated phase so that the edges drift against clk
  int reg_phase_ps;

  initial begin
    reg_phase_ps = 1732;
    void'($value$plusargs("reg_phase=%d", reg_phase_ps));
    clk_reg = 1'b0;
    #(reg_phase_ps / 1000.0);
    forever begin
      clk_reg = 1'b1;
      #2.5;
      clk_reg = 1'b0;
      #2.5;
    end
  end

  // issue record of one model cycle

  function automatic logic [335:0] cycle_at(input int m);
    if (m < 0 || m >= n_cycles)
      return '0;
    return cycle_words[m];
  endfunction

  task automatic apply_results(input int issue);
    int slot_index;
    logic [335:0] word;
    int vreg;
    int sreg;
    slot_index = ((issue % RING) + RING) % RING;
    if (!res_pending[slot_index])
      return;
    res_pending[slot_index] = 1'b0;
    if (res_record[slot_index] < 0)
      return;
    word = cycle_at(res_record[slot_index]);
    if (!word[91])
      return;
    vreg = int'(word[71:64]);
    sreg = int'(word[87:80]);
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      for (int comp = 0; comp < 4; comp++) begin
        int sel;
        sel = int'(word[72 + 2 * comp +: 2]);
        if (sel != 0 && res_delivered[slot_index][0])
          shadow_reg[lane][vreg][comp] = res_values[slot_index][lane][sel - 1];
      end
      if (word[90] && res_delivered[slot_index][1])
        shadow_reg[lane][sreg][int'(word[89:88])] = res_values[slot_index][lane][3];
    end
  endtask

  task automatic apply_record(input int r);
    logic [335:0] word;
    word = cycle_at(r);
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [15:0] desc;
      desc = word[144 + 16 * slot +: 16];
      if (desc[0]) begin
        image_known[slot] = desc[1];
        for (int lane = 0; lane < LANE_COUNT; lane++) begin
          logic [31:0] value;
          case (desc[3:2])
            2'd1: value = shadow_reg[lane][desc[15:8]][desc[7:6]];
            2'd2: value = shadow_const[desc[15:8]][desc[7:6]];
            default: value = '0;
          endcase
          image[lane][slot] = modify(value, desc[4], desc[5]);
        end
      end
    end
    apply_load(r);
  endtask

  task automatic apply_load(input int r);
    logic [335:0] word;
    word = cycle_at(r);
    if (word[96]) begin
      int number;
      logic [223:0] load;
      number = int'(word[111:97]);
      load = load_words[number];
      for (int comp = 0; comp < 4; comp++)
        shadow_const[load[135:128]][comp] = load[32 * comp +: 32];
    end
  endtask

  task automatic check_forwarding(input int r, input int issue);
    logic [335:0] word;
    word = cycle_at(r);
    for (int distance = 6; distance <= 7; distance++) begin
      if (word[8 + distance]) begin
        int latency;
        latency = dut_cycle - result_edge[(issue - distance + RING) % RING];
        if (distance == 6)
          forward1_reads++;
        else
          forward2_reads++;
        if (latency > forward_latency_max)
          forward_latency_max = latency;
        assert (latency <= 3)
        else fail($sformatf("result reaches an operand %0d edges after its sampling edge", latency));
      end
    end
  endtask

  task automatic check_outputs(input int r, input int issue);
    logic [335:0] word;
    logic [1:0] expect_valid;
    for (int s = 0; s < SLICES; s++) begin
      if (slice_valid(s) !== slice_valid(0))
        fail($sformatf("slices disagree on opnd_valid (slice %0d)", s));
    end
    if (r == IDLE) begin
      expect_valid = 2'b00;
      word = '0;
    end else begin
      word = cycle_at(r);
      expect_valid = word[13:12];
    end
    if (opnd_valid_s0 !== expect_valid)
      fail($sformatf("opnd_valid %b, expected %b (issue record %0d)", opnd_valid_s0, expect_valid, r));
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (image_known[slot]) begin
          slot_checks++;
          if (dut_slot(lane, slot) !== image[lane][slot])
            fail($sformatf("lane %0d slot %0d is %h, expected %h (issue record %0d)", lane, slot,
                           dut_slot(lane, slot), image[lane][slot], r));
        end
      end
    end
    if (r == IDLE || expect_valid == 2'b00)
      return;

    // delivery: model checksum, latency from acceptance
    begin
      logic [31:0] total;
      int pair_number;
      int expect_latency;
      total = '0;
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          logic counted;
          counted = (slot < 9) ? expect_valid[0] : expect_valid[1];
          if (counted && image_known[slot])
            total = (rotl(total, 5) ^ image[lane][slot]) + 32'(lane * 16 + slot);
        end
      end
      deliveries++;
      if (total !== word[143:112])
        fail($sformatf("bench and model disagree on operands of record %0d", r));
      pair_number = int'(word[47:16]);
      if (pair_number < n_pairs && accept_edge[pair_number] >= 0) begin
        latency_checks++;
        // forced cycles of the register port add to the model's latency
        expect_latency = int'(word[55:48]) + (issue - r) - accept_shift[pair_number];
        if (dut_cycle - accept_edge[pair_number] != expect_latency)
          fail($sformatf("pair %0d delivered %0d edges after acceptance, expected %0d", pair_number,
                         dut_cycle - accept_edge[pair_number], expect_latency));
        if (word[11] && expect_latency == REFERENCE_LATENCY) begin
          reference_pairs++;
          if (dut_cycle - accept_edge[pair_number] > input_latency_max)
            input_latency_max = dut_cycle - accept_edge[pair_number];
          if (dut_cycle - accept_edge[pair_number] != REFERENCE_LATENCY)
            fail($sformatf("pair %0d misses the latency reference", pair_number));
        end
      end
      if (word[9] && pair_number != last_counted) begin
        window_pairs++;
        window_sources += source_count(pair_words[pair_number][PAIR_W-1:0]);
        last_counted = pair_number;
      end
    end
  endtask

  // one clk cycle of checks and stimulus, at the falling edge

  task automatic cycle_step();
    logic [335:0] word;
    int m;
    int issue;
    int r;
    logic detected;
    logic frozen;
    logic skip;
    logic stall_now;
    logic ready_now;

    m = dut_cycle - offset;
    model_cycle = m;
    word = cycle_at(m);
    stall_now = seq_stall;
    ready_now = cload_ready;
    detected = 1'b0;
    frozen = 1'b0;

    // core reset: bounds instead of exact cycles
    if (core_reset_on && !(word[6] && !stall_now)) begin
      if (dut_cycle >= reset_assert_cycle + RESET_ASSERT_BOUND) begin
        if (stall_now !== 1'b1)
          fail("seq_stall low in core reset");
        if (ready_now !== 1'b0)
          fail("cload_ready high in core reset");
        if (opnd_valid_s0 !== 2'b00)
          fail("opnd_valid high in core reset");
      end
    end

    if (word[6] && core_reset_on) begin
      if (stall_now) begin
        frozen = 1'b1;
        freeze_count++;
        if (ready_now !== 1'b0)
          fail("cload_ready rises before seq_stall falls");
        if (dut_cycle - reset_release_cycle > RESET_RELEASE_BOUND)
          fail("seq_stall stays high after the core reset");
      end else begin
        core_reset_on = 1'b0;
        if (dut_cycle - reset_release_cycle > RESET_RELEASE_BOUND)
          fail("seq_stall falls late after the core reset");
      end
    end else if (word[5] && word[2] && !word[0] && stall_now === 1'b1 && flex_seen < flex_expected) begin
      // a register-port forced cycle in the previous cycle
      detected = 1'b1;
      flex_seen++;
    end

    if (!frozen && !detected && !core_reset_on) begin
      if (word[2]) begin
        stall_checks++;
        if (stall_now !== word[0])
          fail($sformatf("seq_stall %b, expected %b", stall_now, word[0]));
      end
      if (word[3] && ready_now !== word[1])
        fail($sformatf("cload_ready %b, expected %b", ready_now, word[1]));
    end

    // DUT issue cycle dut_cycle-1 gets its model record
    issue = dut_cycle - 1;
    if (issue >= 0) begin
      rec_skip[issue % RING] = 1'b0;
      if (frozen || core_reset_on)
        rec_of[issue % RING] = NOCHECK;
      else if (detected)
        rec_of[issue % RING] = IDLE;
      else
        rec_of[issue % RING] = issue - offset;
    end
    if (frozen || detected)
      offset++;

    // operands loaded at this cycle's edge, for the model cycle that the
    // record of dut_cycle-REFERENCE_LATENCY gave
    issue = dut_cycle - REFERENCE_LATENCY;
    if (issue >= 0) begin
      apply_results(issue - RESULT_DISTANCE);
      r = rec_of[issue % RING];
      skip = rec_skip[issue % RING] || r == NOCHECK;
      if (r >= 0) begin
        logic [335:0] record;
        record = cycle_at(r);
        if (!record[4])
          skip = 1'b1;
      end
      if (skip) begin
        // a load written before a core reset stays in the constant file
        if (r >= 0)
          apply_load(r);
        image_known = '0;
        r = NOCHECK;
      end else begin
        if (r >= 0) begin
          apply_record(r);
          check_forwarding(r, issue);
        end
        check_outputs(r, issue);
      end
      res_record[issue % RING] = r;
    end

    // the ALU
    if (opnd_valid_s0 != 2'b00 && issue >= 0) begin
      int slot_index;
      int later;
      slot_index = issue % RING;
      later = (dut_cycle + 3) % 8;
      res_pending[slot_index] = 1'b1;
      result_edge[slot_index] = dut_cycle + 4;
      res_delivered[slot_index] = opnd_valid_s0;
      for (int s = 0; s < SLICES; s++)
        alu_out[later][s] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                             $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        logic [31:0] operand [SLOTS];
        for (int slot = 0; slot < SLOTS; slot++)
          operand[slot] = dut_slot(lane, slot);
        for (int v = 0; v < 3; v++)
          res_values[slot_index][lane][v] = alu_value(operand[v], operand[3 + v], operand[6 + v], lane, v);
        res_values[slot_index][lane][3] = alu_value(operand[9], operand[10], operand[11], lane, 3);
        for (int v = 0; v < 4; v++) begin
          if ((v < 3 && opnd_valid_s0[0]) || (v == 3 && opnd_valid_s0[1]))
            alu_out[later][lane / PIXELS][32 * (4 * (lane % PIXELS) + v) +: 32] = res_values[slot_index][lane][v];
        end
      end
      alu_set[later] = 1'b1;
    end else if (issue >= 0) begin
      res_pending[issue % RING] = 1'b0;
    end

    if (word[9] && !frozen && !detected)
      window_cycles++;

    if (dut_cycle >= trace_from && dut_cycle <= trace_to)
      $display("trace %0d model %0d: stall %b/%b ready %b/%b valid %b/%b req %b ack %b%s%s", dut_cycle, m,
               stall_now, word[0], ready_now, word[1], opnd_valid_s0, word[13:12], reg_req, reg_ack,
               frozen ? " frozen" : "", detected ? " forced" : "");

    drive(m, word, stall_now, ready_now, detected);
  endtask

  task automatic drive(input int m, input logic [335:0] word, input logic stall_now,
                       input logic ready_now, input logic detected);
    int now;
    now = dut_cycle % 8;

    // resets
    rst_n = word[7];
    rst_reg_n = word[8];
    if (!word[7] && rst_n_prev) begin
      core_reset_on = 1'b1;
      resets_seen++;
      reset_assert_cycle = dut_cycle;
      for (int back = 1; back <= 8; back++)
        rec_skip[(dut_cycle + RING - back) % RING] = 1'b1;
    end
    if (word[7] && !rst_n_prev)
      reset_release_cycle = dut_cycle;
    rst_n_prev = word[7];

    // pairs
    while (model_withdrawn(m))
      next_pair++;
    seq_valid = 1'b0;
    seq_pair = PAIR_W'({$urandom, $urandom, $urandom, $urandom});
    if (next_pair < n_pairs && int'(pair_words[next_pair][159:128]) <= m) begin
      if (pair_words[next_pair][125] || !stall_now) begin
        seq_valid = 1'b1;
        seq_pair = pair_words[next_pair][PAIR_W-1:0];
        if (!stall_now) begin
          accept_edge[next_pair] = dut_cycle + 1;
          accept_shift[next_pair] = dut_cycle - m;
          next_pair++;
        end
      end
    end else if (word[10]) begin
      seq_valid = 1'b1;
    end

    // loads
    while (next_load < n_loads && load_words[next_load][223:192] != 0 &&
           m >= int'(load_words[next_load][223:192]) - 1)
      next_load++;
    cload_valid = 1'b0;
    cload_addr = 8'($urandom);
    cload_data = {$urandom, $urandom, $urandom, $urandom};
    if (next_load < n_loads && int'(load_words[next_load][191:160]) <= m && !detected) begin
      cload_valid = 1'b1;
      cload_addr = load_words[next_load][135:128];
      cload_data = load_words[next_load][127:0];
      if (ready_now)
        next_load++;
    end else if (word[10]) begin
      cload_valid = 1'b1;
    end

    // results sampled at the next edge
    if (alu_set[now]) begin
      res_data_s0 = alu_out[now][0];
      res_data_s1 = alu_out[now][1];
      res_data_s2 = alu_out[now][2];
      res_data_s3 = alu_out[now][3];
      alu_set[now] = 1'b0;
    end else begin
      res_data_s0 = {16{$urandom}};
      res_data_s1 = {16{$urandom}};
      res_data_s2 = {16{$urandom}};
      res_data_s3 = {16{$urandom}};
    end
  endtask

  function automatic logic model_withdrawn(input int m);
    if (next_pair >= n_pairs)
      return 1'b0;
    if (pair_words[next_pair][191:160] == 0)
      return 1'b0;
    return m >= int'(pair_words[next_pair][191:160]) - 1;
  endfunction

  // register port, on clk_reg

  // initiator reset, left at the first rising edge after the release
  logic initiator_n;

  always @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n)
      initiator_n <= 1'b0;
    else
      initiator_n <= 1'b1;
  end

  int reg_cycle;
  int trace_from;
  int trace_to;
  logic [31:0] pairs_returned;

  function automatic logic reg_value_ok(input int a, input logic [31:0] value);
    logic [223:0] access;
    int kind;
    access = reg_words[a];
    kind = int'(access[37:36]);
    case (kind)
      0: return (value & access[159:128]) == (access[127:96] & access[159:128]);
      1: begin
        for (int i = 0; i < int'(access[191:176]); i++) begin
          if (cand_words[int'(access[175:160]) + i] == value)
            return 1'b1;
        end
        return 1'b0;
      end
      2: return value >= access[127:96] && value <= access[159:128];
      default: return 1'b1;
    endcase
  endfunction

  initial begin : register_port
    int a;
    int state;
    int raised;
    int fell;
    int in_reset;
    logic [31:0] held;
    a = 0;
    state = 0;
    raised = 0;
    fell = 0;
    in_reset = 0;
    held = '0;
    pairs_returned = '0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    reg_cycle = 0;
    forever begin
      @(negedge clk_reg);
      reg_cycle++;
      if (done)
        break;
      // The initiator is reset with the port: it drops reg_req at the first falling edge in the reset
      // and raises nothing before the first rising edge after the release. rst_reg_n is read as well:
      // where it falls at this very edge, initiator_n may clear only after this process has run.
      if (!rst_reg_n || !initiator_n) begin
        if (state == 1 || state == 2) begin
          if (state == 1 && !reg_words[a][34])
            fail($sformatf("register access %0d cut by its reset", a));
          a++;
        end else if (a < n_regs && reg_words[a][34] && model_cycle >= int'(reg_words[a][31:0])) begin
          a++;
        end
        state = 0;
        reg_req = 1'b0;
        reg_addr = 16'($urandom);
        in_reset++;
        if (in_reset > REG_RESET_BOUND && reg_ack)
          fail("reg_ack high in register-port reset");
        continue;
      end
      in_reset = 0;
      case (state)
        0: begin
          if (reg_ack)
            fail("reg_ack high with no request");
          else if (a < n_regs && model_cycle >= int'(reg_words[a][31:0])) begin
            if (model_cycle > int'(reg_words[a][31:0]) + START_SLIP && !reg_words[a][34])
              fail($sformatf("register access %0d starts late", a));
            reg_we = reg_words[a][32];
            reg_addr = reg_words[a][63:48];
            reg_wdata = reg_words[a][95:64];
            reg_req = 1'b1;
            raised = reg_cycle;
            state = 1;
          end
        end
        1: begin
          if (reg_ack) begin
            int latency;
            latency = reg_cycle - raised;
            if (latency > reg_latency_max && !reg_words[a][35])
              reg_latency_max = latency;
            if (latency > int'(reg_words[a][207:192]))
              fail($sformatf("register access %0d to %h acknowledged after %0d clk_reg cycles", a,
                             reg_words[a][63:48], latency));
            // bit 38: the value adds to what the last PAIRS write returned
            if (int'(reg_words[a][37:36]) != 3) begin
              reg_checked++;
              if (reg_words[a][38]) begin
                pairs_sums++;
                if (!reg_value_ok(a, reg_rdata + pairs_returned))
                  fail($sformatf("PAIRS access %0d returns %0d and the write before it %0d, for %0d pairs", a,
                                 reg_rdata, pairs_returned, reg_words[a][127:96]));
              end else if (!reg_value_ok(a, reg_rdata))
                fail($sformatf("register access %0d to %h returns %h, expected %h", a, reg_words[a][63:48],
                               reg_rdata, reg_words[a][127:96]));
            end
            if (reg_words[a][32] && reg_words[a][63:48] == 16'h0003)
              pairs_returned = reg_rdata;
            held = reg_rdata;
            reg_req = 1'b0;
            reg_addr = 16'($urandom);
            reg_wdata = $urandom;
            fell = reg_cycle;
            state = 2;
          end else if (reg_cycle - raised > 4 * int'(reg_words[a][207:192])) begin
            fail($sformatf("register access %0d to %h never acknowledged", a, reg_words[a][63:48]));
            reg_req = 1'b0;
            fell = reg_cycle;
            state = 2;
          end
        end
        default: begin
          if (!reg_ack) begin
            a++;
            state = 0;
          end else begin
            if (reg_rdata !== held)
              fail("reg_rdata changes while reg_ack is high");
            if (reg_cycle - fell > ACK_FALL_BOUND) begin
              fail("reg_ack stays high after the request fell");
              a++;
              state = 0;
            end
          end
        end
      endcase
      reg_done = a >= n_regs;
    end
  end

  // every output is driven by a register, so it changes only at a rising edge of its clock
  realtime clk_rise;
  realtime clk_reg_rise;

  always @(posedge clk)
    clk_rise = $realtime;

  always @(posedge clk_reg)
    clk_reg_rise = $realtime;

  always @(seq_stall, cload_ready, opnd_valid_s0, opnd_valid_s1, opnd_valid_s2, opnd_valid_s3,
           opnd_data_s0, opnd_data_s1, opnd_data_s2, opnd_data_s3) begin
    if (clk_rise > 0 && $realtime != clk_rise)
      fail("a clk output changes between rising edges of clk");
  end

  always @(reg_ack, reg_rdata) begin
    if (clk_reg_rise > 0 && $realtime != clk_reg_rise)
      fail("a clk_reg output changes between rising edges of clk_reg");
  end

  // main sequence

  initial begin : main
    errors = 0;
    reported = 0;
    done = 1'b0;
    reg_done = 1'b0;
    seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    seeded = $value$plusargs("seed=%d", seed);
    trace_from = 0;
    trace_to = -1;
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    void'($urandom(seed));
    if (seeded)
      case_name = $sformatf("%s_%0d", test_name, seed);
    else
      case_name = test_name;

    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    rst_n_prev = 1'b0;
    core_reset_on = 1'b1;
    reset_assert_cycle = 0;
    reset_release_cycle = 0;
    seq_valid = 1'b0;
    seq_pair = '0;
    cload_valid = 1'b0;
    cload_addr = '0;
    cload_data = '0;
    res_data_s0 = '0;
    res_data_s1 = '0;
    res_data_s2 = '0;
    res_data_s3 = '0;
    scan_en = 1'b0;
    scan_in = '0;
    image_known = '0;
    for (int i = 0; i < RING; i++) begin
      rec_of[i] = NOCHECK;
      rec_skip[i] = 1'b0;
      res_pending[i] = 1'b0;
      res_record[i] = NOCHECK;
    end
    for (int i = 0; i < 8; i++)
      alu_set[i] = 1'b0;
    for (int i = 0; i < MAX_PAIRS; i++)
      accept_edge[i] = -1;
    last_counted = -1;
    next_pair = 0;
    next_load = 0;
    stall_checks = 0;
    slot_checks = 0;
    deliveries = 0;
    latency_checks = 0;
    reference_pairs = 0;
    forward1_reads = 0;
    forward2_reads = 0;
    forward_latency_max = 0;
    flex_seen = 0;
    resets_seen = 0;
    reg_checked = 0;
    reg_latency_max = 0;
    pairs_sums = 0;
    window_cycles = 0;
    window_pairs = 0;
    window_sources = 0;
    freeze_count = 0;
    model_cycle = 0;
    n_cycles = 0;

    load_case();
    $display("case %s: %0d cycles, %0d pairs, %0d loads, %0d register accesses, clk %0d ps", case_name,
             n_cycles, n_pairs, n_loads, n_regs, period_ps);

    dut_cycle = -1;
    offset = 0;
    forever begin
      @(posedge clk);
      dut_cycle++;
      @(negedge clk);
      cycle_step();
      if (dut_cycle - offset >= n_cycles)
        break;
      if (dut_cycle > n_cycles + SPARE_CYCLES) begin
        fail("watchdog: the run does not finish");
        break;
      end
    end

    // let the register port finish
    for (int wait_cycles = 0; wait_cycles < 2000 && !reg_done && n_regs > 0; wait_cycles++)
      @(negedge clk);
    done = 1'b1;

    if (next_pair != n_pairs)
      fail($sformatf("only %0d of %0d pairs accepted", next_pair, n_pairs));
    if (next_load != n_loads)
      fail($sformatf("only %0d of %0d loads transferred", next_load, n_loads));
    if (n_regs > 0 && !reg_done)
      fail("register accesses left over");
    if (flex_seen != flex_expected)
      fail($sformatf("%0d forced cycles for register-port accesses, expected %0d", flex_seen, flex_expected));

    $display("checked: %0d stall cycles, %0d operand slots, %0d deliveries, %0d latencies (%0d reference)",
             stall_checks, slot_checks, deliveries, latency_checks, reference_pairs);
    $display("checked: %0d forwarded reads at distance 6, %0d at distance 7, %0d register accesses, %0d resets",
             forward1_reads, forward2_reads, reg_checked, resets_seen);
    if (pairs_sums > 0)
      $display("checked: %0d PAIRS counts summed with the write before them", pairs_sums);
    $display("register port: longest acknowledge %0d clk_reg cycles", reg_latency_max);
    $display("forwarding: longest result-to-operand latency %0d edges", forward_latency_max);
    $display("latency: longest input-to-operand latency %0d edges, over %0d pairs that issue on entry",
             input_latency_max, reference_pairs);
    if (window_cycles > 0) begin
      $display("FIGURE packed_pairs_per_cycle %0.3f", real'(window_pairs) / real'(window_cycles));
      $display("FIGURE sources_per_lane_cycle %0.3f", real'(window_sources) / real'(window_cycles));
      $display("FIGURE cycles %0d", dut_cycle);
    end
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog in time, for a hung simulation
  initial begin
    #2ms;
    $display("ERROR watchdog: simulation time limit");
    $display("BENCH FAIL");
    $finish;
  end

endmodule

`timescale 1ns / 1ps

module regreset_tb;
  import kelowna_pkg::*;

  localparam int GROUPS = 16;
  localparam int OFFSETS = 10;
  localparam int KINDS = 4;
  localparam int WINDOWS = 6;
  localparam int LEAD_CYCLES = 3;
  localparam int SETTLED = 6;
  localparam int SETTLE = 50;
  localparam int STREAM = 12;
  localparam int ACK_BOUND = 12;
  localparam int WAIT_LIMIT = 100;
  localparam real PERIOD = 5.0;
  localparam real RAISE_DELAY = 0.02;

  localparam int BASE_WRITE = 0;
  localparam int PAIRS_WRITE = 1;
  localparam int CONST_READ = 2;
  localparam int REG_READ = 3;

  localparam int NEXT_READ = 0;
  localparam int NEXT_WRITE = 1;
  localparam int NEXT_OVERWRITE = 2;
  localparam int NEXT_KINDS = 3;

  localparam logic [31:0] ID_VALUE = 32'h4B52_4601;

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
  int trials;
  int pulses;
  int flights;
  int met_early;
  int met_late;
  int latency;
  int slowest;
  realtime released_at;
  logic streaming;
  logic quiet;
  logic [31:0] base [GROUPS];
  logic [31:0] pairs;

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

  function automatic logic [31:0] kept(input logic [31:0] value);
    return value & 32'h0000_00fe;
  endfunction

  // fresh nonzero BASE value
  function automatic logic [31:0] fresh_base(input logic [31:0] first, input logic [31:0] second);
    logic [31:0] value;
    do
      value = $urandom;
    while (kept(value) == '0 || kept(value) == kept(first) || kept(value) == kept(second));
    return value;
  endfunction

  function automatic fields_t base_write(input int group, input logic [31:0] value);
    return '{1'b1, 16'h0100 + 16'(group), value};
  endfunction

  function automatic fields_t read_of(input logic [15:0] addr);
    return '{1'b0, addr, $urandom};
  endfunction

  function automatic string describe(input fields_t word);
    if (word.write)
      return $sformatf("write of %h to %h", word.data, word.addr);
    return $sformatf("read of %h", word.addr);
  endfunction

  function automatic void drive(input logic request, input fields_t word);
    reg_req = request;
    reg_we = word.write;
    reg_addr = word.addr;
    reg_wdata = word.data;
  endfunction

  function automatic real release_offset(input int index);
    case (index % 3)
      0: return 0.4;
      1: return 2.1;
      default: return 4.6;
    endcase
  endfunction

  function automatic string from_edge_n(input real delay);
    if (delay < 0.0)
      return $sformatf("N-%.2f ns", -delay);
    return $sformatf("N+%.2f ns", delay);
  endfunction

  // pulse windows after edge M
  function automatic real window_start(input int index);
    case (index)
      0: return 0.05;
      1: return 0.3;
      2: return 1.0;
      3: return 2.6;
      4: return 3.0;
      default: return 4.2;
    endcase
  endfunction

  function automatic real window_stop(input int index);
    case (index)
      0: return 0.6;
      1: return 1.8;
      2: return 2.3;
      3: return 3.2;
      4: return 4.4;
      default: return 4.9;
    endcase
  endfunction

  function automatic logic [PAIR_W-1:0] idle_pair();
    logic [PAIR_W-1:0] word;
    word = PAIR_W'({$urandom, $urandom, $urandom, $urandom});
    word[PAIR_VEC_EN] = 1'b0;
    word[PAIR_SCA_EN] = 1'b0;
    return word;
  endfunction

  // idle pairs for PAIRS
  always @(negedge clk) begin
    if (streaming) begin
      if (!seq_stall)
        seq_pair = idle_pair();
      seq_valid = 1'b1;
    end else begin
      seq_valid = 1'b0;
    end
  end

  // no acknowledge without a request
  always @(negedge clk_reg) begin
    if (quiet && reg_ack) begin
      fail("reg_ack high in or after a register-port reset with no request raised");
      quiet = 1'b0;
    end
  end

  // last release
  always @(posedge rst_reg_n)
    released_at = $realtime;

  // Call at a falling edge of clk_reg, or just after a rising edge. A late
  // acknowledge is a miss, but the wait goes on to WAIT_LIMIT so that the
  // port stays in step.
  task automatic access(input fields_t word, input int bound, output logic [31:0] data);
    int cycles;
    realtime raised_at;
    raised_at = $realtime;
    drive(1'b1, word);
    cycles = 0;
    do begin
      @(negedge clk_reg);
      cycles++;
    end while (!reg_ack && cycles < WAIT_LIMIT);
    latency = cycles;
    if (reg_ack && raised_at - released_at >= SETTLED * PERIOD && cycles > slowest)
      slowest = cycles;
    if (!reg_ack)
      fail($sformatf("no acknowledge for the %s", describe(word)));
    else if (cycles > bound)
      fail($sformatf("acknowledge for the %s after %0d clk_reg cycles", describe(word), cycles));
    data = reg_rdata;
    reg_req = 1'b0;
    cycles = 0;
    while (reg_ack && cycles < WAIT_LIMIT) begin
      @(negedge clk_reg);
      cycles++;
    end
    if (reg_ack)
      fail($sformatf("reg_ack stays high after the %s", describe(word)));
  endtask

  task automatic count_pairs();
    logic [31:0] data;
    @(posedge clk);
    streaming = 1'b1;
    repeat (STREAM) @(posedge clk);
    streaming = 1'b0;
    repeat (SETTLE) @(posedge clk);
    @(negedge clk_reg);
    access(read_of(16'h0003), ACK_BOUND, data);
    if (data == '0)
      fail("PAIRS counts no pairs, so a clear of it would go unseen");
    pairs = data;
  endtask

  // After a miss the model takes the value read, so that the next trial
  // stands alone.
  task automatic read_back(input string name, input int group, input logic [31:0] value);
    logic [31:0] data;
    for (int g = 0; g < GROUPS; g++) begin
      access(read_of(16'h0100 + 16'(g)), ACK_BOUND, data);
      if (g == group && data === kept(value)) begin
        base[g] = data;
      end else if (data !== base[g]) begin
        if (g == group)
          fail($sformatf("%s: BASE[%0d] reads %h, neither its old %h nor the requested %h", name, g, data,
                         base[g], kept(value)));
        else
          fail($sformatf("%s: BASE[%0d] reads %h, held %h before", name, g, data, base[g]));
        base[g] = data;
      end
    end

    access(read_of(16'h0003), ACK_BOUND, data);
    if (data !== pairs)
      fail($sformatf("%s: PAIRS reads %0d, counted %0d before", name, data, pairs));
    pairs = data;
  endtask

  // request in progress
  function automatic fields_t in_progress(input logic write, output int group);
    group = -1;
    if (!write)
      return read_of(16'h0000);
    group = $urandom_range(GROUPS - 1);
    return base_write(group, fresh_base(base[group], base[group]));
  endfunction

  // fields in reset
  // Reads driven in reset are checked only by the values read back
  // afterwards, since a read made in error leaves no trace.
  function automatic fields_t in_reset(input int kind, input int group, input logic [31:0] value);
    int target;
    case (kind)
      BASE_WRITE: begin
        target = $urandom_range(GROUPS - 1);
        if (target == group)
          return base_write(target, fresh_base(base[target], value));
        return base_write(target, fresh_base(base[target], base[target]));
      end
      PAIRS_WRITE:
        return '{1'b1, 16'h0003, $urandom};
      CONST_READ:
        return read_of(16'h1000 + 16'($urandom_range(4 * CONSTS - 1)));
      default:
        return read_of(16'h8000 | 16'($urandom_range(SLICES - 1)) << 12 | 16'($urandom_range(3)) << 10
                       | 16'($urandom_range(255)) << 2 | 16'($urandom_range(3)));
    endcase
  endfunction

  // The request rises just after edge N-1, so that the assertion can fall
  // anywhere up to edge N+2. The release follows the given count of edges
  // after the assertion.
  task automatic trial(input int cycle, input real offset, input int edges, input logic pending_write,
                       input int kind);
    fields_t pending;
    fields_t stray;
    int group;
    real edge_n;
    real release_at;
    string name;

    pending = in_progress(pending_write, group);
    stray = in_reset(kind, group, pending.data);
    release_at = release_offset(trials);
    name = $sformatf("%s, %s in reset, assertion at %s, release at N+%0d+%.1f ns", describe(pending),
                     describe(stray), from_edge_n(PERIOD * cycle + offset), cycle + edges, release_at);
    if (kind == PAIRS_WRITE && pairs == '0)
      count_pairs();

    // request, then the assertion
    @(negedge clk_reg);
    @(posedge clk_reg);
    edge_n = $realtime + PERIOD;
    #(RAISE_DELAY);
    drive(1'b1, pending);
    #(edge_n + PERIOD * cycle + offset - $realtime);
    rst_reg_n = 1'b0;
    drive(1'b0, stray);

    // release
    repeat (2) @(posedge clk_reg);
    quiet = 1'b1;
    repeat (edges - 2) @(posedge clk_reg);
    #(release_at);
    rst_reg_n = 1'b1;
    @(negedge clk_reg);
    drive(1'b0, '0);

    repeat (SETTLE) @(posedge clk);
    @(negedge clk_reg);
    quiet = 1'b0;
    read_back(name, group, pending.data);
    trials++;
  endtask

  // short pulse across a request
  // The pending request is either registered before the pulse, or raised
  // just after the edge that opens the pulse's cycle and never registered.
  task automatic pulse(input int window, input logic registered, input logic pending_write);
    fields_t pending;
    fields_t stray;
    fields_t next;
    int group;
    int next_group;
    int third;
    real edge_m;
    logic [31:0] data;
    string name;

    pending = in_progress(pending_write, group);
    do
      next_group = $urandom_range(GROUPS - 1);
    while (next_group == group);
    do
      third = $urandom_range(GROUPS - 1);
    while (third == group || third == next_group);
    next = base_write(next_group, fresh_base(base[next_group], base[next_group]));
    stray = base_write(third, fresh_base(base[third], base[third]));
    name = $sformatf("%s pending, pulse %.2f to %.2f ns after edge M, %s in reset, then the %s", describe(pending),
                     window_start(window), window_stop(window), describe(stray), describe(next));

    @(negedge clk_reg);
    if (registered) begin
      drive(1'b1, pending);
      @(posedge clk_reg);
      edge_m = $realtime;
    end else begin
      @(posedge clk_reg);
      edge_m = $realtime;
      #(RAISE_DELAY);
      drive(1'b1, pending);
    end
    #(edge_m + window_start(window) - $realtime);
    rst_reg_n = 1'b0;
    drive(1'b0, stray);
    #(window_stop(window) - window_start(window));
    rst_reg_n = 1'b1;

    // new request, once the initiator leaves its reset
    @(posedge clk_reg);
    #(RAISE_DELAY);
    access(next, WAIT_LIMIT, data);
    if (data !== base[next_group])
      fail($sformatf("%s: it returns %h, with %h held before", name, data, base[next_group]));
    base[next_group] = kept(next.data);

    repeat (SETTLE) @(posedge clk);
    @(negedge clk_reg);
    read_back(name, group, pending.data);
    pulses++;
  endtask

  // another group whose BASE differs from the given answer
  function automatic int other_group(input int group, input logic [31:0] answer);
    int candidates[$];
    for (int g = 0; g < GROUPS; g++)
      if (g != group && base[g] !== answer)
        candidates.push_back(g);
    if (candidates.size() == 0)
      return -1;
    return candidates[$urandom_range(candidates.size() - 1)];
  endfunction

  // short pulse before an acknowledge
  // The probe finds edge A, at which reg_ack rises for the request left
  // alone, and the pulse falls in a cycle before it. In the cycle before A
  // the handshake still raises ack_raised at A, the edge at which the
  // initiator leaves its reset and raises its next request.
  task automatic flight(input int lead, input int window, input logic pending_write, input int next_kind);
    fields_t pending;
    fields_t probe;
    fields_t stray;
    fields_t next;
    int group;
    int next_group;
    int third;
    int edges;
    real raised;
    logic [31:0] answer;
    logic [31:0] expected;
    logic [31:0] data;
    string name;

    pending = in_progress(pending_write, group);
    answer = pending_write ? base[group] : ID_VALUE;
    next_group = next_kind == NEXT_OVERWRITE ? group : other_group(group, answer);
    if (next_group < 0) begin
      fail($sformatf("no BASE group holds other than %h for the request after the %s", answer, describe(pending)));
      return;
    end
    do
      third = $urandom_range(GROUPS - 1);
    while (third == group || third == next_group);
    case (next_kind)
      NEXT_READ:
        next = read_of(16'h0100 + 16'(next_group));
      NEXT_WRITE:
        next = base_write(next_group, fresh_base(base[next_group], base[next_group]));
      default:
        next = base_write(group, fresh_base(base[group], pending.data));
    endcase
    expected = base[next_group];
    stray = base_write(third, fresh_base(base[third], base[third]));

    // probe, undisturbed
    probe = pending_write ? base_write(group, base[group]) : pending;
    repeat (SETTLE) @(posedge clk);
    @(negedge clk_reg);
    access(probe, ACK_BOUND, data);
    if (data !== answer)
      fail($sformatf("probe %s returns %h, not %h", describe(probe), data, answer));
    edges = latency;
    name = $sformatf("%s pending, pulse %.2f to %.2f ns after edge A-%0d with A=%0d, %s in reset, then the %s",
                     describe(pending), window_start(window), window_stop(window), lead + 1, edges,
                     describe(stray), describe(next));
    if (edges <= LEAD_CYCLES) begin
      fail($sformatf("%s: acknowledge too early to place the pulse", name));
      return;
    end

    // request, then the pulse
    repeat (SETTLE) @(posedge clk);
    @(negedge clk_reg);
    raised = $realtime;
    drive(1'b1, pending);
    #(raised + PERIOD / 2 + PERIOD * (edges - 2 - lead) + window_start(window) - $realtime);

    // Count the pulses that land while BUSY sees the acknowledge, so that a
    // sweep shifted by clock drift cannot pass without meeting the case.
    if (dut.rac_req && dut.u_reg_port.ack_seen) begin
      if (window_stop(window) < PERIOD / 2)
        met_early++;
      else
        met_late++;
    end
    rst_reg_n = 1'b0;
    drive(1'b0, stray);
    #(window_stop(window) - window_start(window));
    rst_reg_n = 1'b1;

    // next request, once the initiator leaves its reset
    @(posedge clk_reg);
    #(RAISE_DELAY);
    if (reg_ack)
      fail($sformatf("%s: reg_ack high when the next request is raised", name));
    access(next, WAIT_LIMIT, data);
    if (next_kind == NEXT_OVERWRITE) begin
      if (data !== base[group] && data !== kept(pending.data))
        fail($sformatf("%s: it returns %h, neither the old %h nor the cut write's %h", name, data, base[group],
                       kept(pending.data)));
    end else if (data !== expected) begin
      fail($sformatf("%s: it returns %h, not %h (the cut request's answer is %h)", name, data, expected, answer));
    end
    if (next.write)
      base[next_group] = kept(next.data);

    repeat (SETTLE) @(posedge clk);
    @(negedge clk_reg);
    read_back(name, next_kind == NEXT_OVERWRITE ? -1 : group, pending.data);
    flights++;
  endtask

  initial begin
    string summary;

    errors = 0;
    trials = 0;
    pulses = 0;
    flights = 0;
    met_early = 0;
    met_late = 0;
    slowest = 0;
    streaming = 1'b0;
    quiet = 1'b0;
    pairs = '0;
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    seq_valid = 1'b0;
    seq_pair = '0;
    cload_valid = 1'b0;
    cload_addr = '0;
    cload_data = '0;
    drive(1'b0, '0);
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

    count_pairs();

    // assertion from N-1 to N+2
    for (int pending_write = 0; pending_write < 2; pending_write++)
      for (int kind = 0; kind < KINDS; kind++)
        for (int cycle = -1; cycle <= 1; cycle++)
          for (int step = 0; step < OFFSETS; step++)
            for (int edges = 4; edges <= 6; edges++)
              trial(cycle, step == 0 ? 0.05 : 0.5 * step, edges, 1'(pending_write), kind);

    // short pulses
    for (int registered = 0; registered < 2; registered++)
      for (int pending_write = 0; pending_write < 2; pending_write++)
        for (int window = 0; window < WINDOWS; window++)
          pulse(window, 1'(registered), 1'(pending_write));

    // short pulses before an acknowledge
    for (int pending_write = 0; pending_write < 2; pending_write++)
      for (int next_kind = 0; next_kind < NEXT_KINDS; next_kind++)
        if (pending_write || next_kind != NEXT_OVERWRITE)
          for (int lead = 0; lead < LEAD_CYCLES; lead++)
            for (int window = 0; window < WINDOWS; window++)
              flight(lead, window, 1'(pending_write), next_kind);
    if (met_early == 0 || met_late == 0)
      fail($sformatf("pulses met the acknowledge %0d times released before the falling edge, %0d after", met_early,
                     met_late));

    summary = $sformatf("%0d trials, %0d short pulses, %0d before an acknowledge (%0d+%0d met), slowest %0d cycles",
                        trials, pulses, flights, met_early, met_late, slowest);
    if (errors == 0)
      $display("REGRESET PASS LANES=%0d: %s", LANES, summary);
    else
      $display("REGRESET FAIL LANES=%0d: %s, %0d errors", LANES, summary, errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("ERROR LANES=%0d time limit", LANES);
    $display("REGRESET FAIL LANES=%0d: time limit", LANES);
    $finish;
  end

endmodule

`timescale 1ns / 1ps

module scan_tb;

  parameter int CHAINS = 1;
  parameter int CLOCKS = 1;
  parameter int MARGIN = 100;

  logic [CLOCKS-1:0] clocks;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  scan_dut dut (
    .clocks(clocks),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // traced length and inversion of each chain
  logic [35:0] chain_info [CHAINS];
  int length [CHAINS];
  logic parity [CHAINS];

  logic [31:0] source [CHAINS];
  logic [31:0] expected [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int cycles;
  int failed;
  int stream;
  string path;
  logic bit_out;

  function automatic logic [31:0] step(input logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  // Every clock runs the 10 ns shift waveform in phase. Inputs change after
  // the falling edge and outputs are sampled just before the rising edge, so
  // a chain of n flops shows input bit m at output cycle m + n.
  initial begin
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no +chains file");
    $readmemh(path, chain_info);
    stream = 0;
    if ($value$plusargs("stream=%s", path))
      stream = $fopen(path, "w");

    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = int'(chain_info[chain][31:0]);
      parity[chain] = chain_info[chain][32];
      source[chain] = 32'h5EED_0001 + 32'h0101_0000 * chain;
      expected[chain] = source[chain];
      compared[chain] = 0;
      mismatches[chain] = 0;
      if (2 * length[chain] + MARGIN > cycles)
        cycles = 2 * length[chain] + MARGIN;
    end

    clocks = '0;
    scan_en = 1'b1;
    scan_in = '0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < length[chain] + MARGIN ? source[chain][0] : 1'b0;
        source[chain] = step(source[chain]);
      end

      #3;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          bit_out = cycle - length[chain] < length[chain] + MARGIN ? expected[chain][0] : 1'b0;
          expected[chain] = step(expected[chain]);
          compared[chain]++;
          if (scan_out[chain] !== (bit_out ^ parity[chain]))
            mismatches[chain]++;
        end
      end
      if (stream != 0)
        $fdisplay(stream, "%h %h", scan_in, scan_out);

      #1 clocks = '1;
      #5 clocks = '0;
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d parity %0d compared %0d mismatches %0d",
               chain, length[chain], parity[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < length[chain] + MARGIN)
        failed++;
    end
    if (stream != 0)
      $fclose(stream);
    if (failed != 0)
      $fatal(1, "SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    $display("SCAN PASS: %0d chains, %0d cycles", CHAINS, cycles);
    $finish;
  end

endmodule

`timescale 1ns / 1ps

module lanes2_tb;
  import kelowna_pkg::*;

  localparam int QUAD = 4;
  localparam int REGS = 4;
  localparam int PIXEL_COUNT = SLICES * QUAD;
  localparam int WAIT_LIMIT = 400;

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
  int reads;
  logic [31:0] expected [PIXEL_COUNT][REGS][4];
  int register_of [REGS];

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

  function automatic logic [31:0] pixel_value(input int pixel, input int p, input int comp);
    return 32'h5A000000 ^ (pixel << 16) ^ (p << 4) ^ comp;
  endfunction

  function automatic logic [31:0] slot_word(input int s, input int lane, input int slot);
    return opnd_data[s][32 * (SLOTS * lane + slot) +: 32];
  endfunction

  // write p.xyz and p.w from one constant; the ALU answers with a value that names the pixel
  task automatic write_register(input int index);
    int p;
    int phase;
    logic [17:0] vsrc;
    logic [13:0] ssrc;
    p = register_of[index];
    vsrc = '0;
    vsrc[SRC_USED] = 1'b1;
    vsrc[SRC_CONST] = 1'b1;
    ssrc = '0;
    ssrc[SRC_USED] = 1'b1;
    ssrc[SRC_CONST] = 1'b1;
    seq_pair = '0;
    seq_pair[PAIR_VEC_EN] = 1'b1;
    seq_pair[PAIR_SCA_EN] = 1'b1;
    seq_pair[PAIR_VDST_MASK +: 4] = 4'b0111;
    seq_pair[PAIR_VDST_REG +: 8] = 8'(p);
    seq_pair[PAIR_SDST_EN] = 1'b1;
    seq_pair[PAIR_SDST_COMP +: 2] = 2'd3;
    seq_pair[PAIR_SDST_REG +: 8] = 8'(p);
    seq_pair[PAIR_VSRC +: VSRC_W] = vsrc;
    seq_pair[PAIR_SSRC +: SSRC_W] = ssrc;
    offer_pair();

    // each cycle with opnd_valid is one phase, answered four cycles later
    phase = 0;
    for (int waited = 0; waited < WAIT_LIMIT && phase < PHASES; waited++) begin
      @(negedge clk);
      if (opnd_valid[0] != 2'b00) begin
        if (opnd_valid[0] != 2'b11)
          fail($sformatf("register %0d phase %0d: opnd_valid %b", p, phase, opnd_valid[0]));
        fork
          answer(p, phase);
        join_none
        phase++;
      end
    end
    if (phase != PHASES)
      fail($sformatf("register %0d: %0d phases delivered", p, phase));
    for (int pixel = 0; pixel < PIXEL_COUNT; pixel++) begin
      for (int comp = 0; comp < 4; comp++)
        expected[pixel][index][comp] = pixel_value(pixel, p, comp);
    end
    repeat (20) @(negedge clk);
  endtask

  task automatic answer(input int p, input int phase);
    repeat (3) @(negedge clk);
    for (int s = 0; s < SLICES; s++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        int pixel;
        pixel = QUAD * s + phase * LANES + lane;
        for (int v = 0; v < 4; v++)
          res_data[s][32 * (4 * lane + v) +: 32] = pixel_value(pixel, p, v);
      end
    end
  endtask

  // read p back through operand slots 0-2 and 9, pixel by pixel
  task automatic read_register(input int index);
    int p;
    int phase;
    logic [17:0] vsrc;
    logic [13:0] ssrc;
    p = register_of[index];
    vsrc = '0;
    vsrc[SRC_USED] = 1'b1;
    vsrc[SRC_INDEX +: 8] = 8'(p);
    vsrc[SRC_SWIZZLE +: 6] = 6'b10_01_00;
    ssrc = '0;
    ssrc[SRC_USED] = 1'b1;
    ssrc[SRC_INDEX +: 8] = 8'(p);
    ssrc[SRC_SWIZZLE +: 2] = 2'd3;
    seq_pair = '0;
    seq_pair[PAIR_VEC_EN] = 1'b1;
    seq_pair[PAIR_SCA_EN] = 1'b1;
    seq_pair[PAIR_VSRC +: VSRC_W] = vsrc;
    seq_pair[PAIR_SSRC +: SSRC_W] = ssrc;
    offer_pair();
    phase = 0;
    for (int waited = 0; waited < WAIT_LIMIT && phase < PHASES; waited++) begin
      @(negedge clk);
      if (opnd_valid[0] != 2'b00) begin
        for (int s = 0; s < SLICES; s++) begin
          for (int lane = 0; lane < LANES; lane++) begin
            int pixel;
            pixel = QUAD * s + phase * LANES + lane;
            if (pixel < QUAD * s + QUAD) begin
              for (int comp = 0; comp < 3; comp++)
                check_word($sformatf("operand of pixel %0d, r%0d.%0d", pixel, p, comp),
                           slot_word(s, lane, comp), expected[pixel][index][comp]);
              check_word($sformatf("operand of pixel %0d, r%0d.w", pixel, p),
                         slot_word(s, lane, 9), expected[pixel][index][3]);
            end
          end
        end
        phase++;
      end
    end
    if (phase != PHASES)
      fail($sformatf("read of register %0d: %0d phases delivered", p, phase));
    repeat (20) @(negedge clk);
  endtask

  task automatic offer_pair();
    @(negedge clk);
    seq_valid = 1'b1;
    for (int waited = 0; waited < WAIT_LIMIT; waited++) begin
      if (!seq_stall)
        break;
      @(negedge clk);
    end
    @(negedge clk);
    seq_valid = 1'b0;
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    @(negedge clk_reg);
    reg_we = 1'b0;
    reg_addr = addr;
    reg_req = 1'b1;
    for (int waited = 0; waited < 100 && !reg_ack; waited++)
      @(negedge clk_reg);
    if (!reg_ack)
      fail($sformatf("no acknowledge for %h", addr));
    data = reg_rdata;
    reg_req = 1'b0;
    for (int waited = 0; waited < 100 && reg_ack; waited++)
      @(negedge clk_reg);
  endtask

  task automatic check_word(input string what, input logic [31:0] got, input logic [31:0] want);
    reads++;
    if (got !== want)
      fail($sformatf("%s is %h, expected %h", what, got, want));
  endtask

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %s", text);
  endfunction

  initial begin
    logic [31:0] data;
    errors = 0;
    reads = 0;
    register_of[0] = 0;
    register_of[1] = 1;
    register_of[2] = 254;
    register_of[3] = 255;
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
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (40) @(negedge clk);

    reg_read(16'h0001, data);
    check_word("PARAMS", data, {8'd0, 8'(SLICES), 8'(ALU_LATENCY), 8'(LANES)});

    // constant 0, read by the writing pairs
    cload_valid = 1'b1;
    cload_data = {32'h3, 32'h2, 32'h1, 32'h0};
    @(negedge clk);
    while (!cload_ready)
      @(negedge clk);
    @(negedge clk);
    cload_valid = 1'b0;
    repeat (20) @(negedge clk);

    for (int index = 0; index < REGS; index++)
      write_register(index);
    for (int index = 0; index < REGS; index++)
      read_register(index);

    // every pixel of every slice through the register port
    for (int s = 0; s < SLICES; s++) begin
      for (int pixel = 0; pixel < QUAD; pixel++) begin
        for (int index = 0; index < REGS; index++) begin
          for (int comp = 0; comp < 4; comp++) begin
            reg_read(16'h8000 + 16'(s * 16'h1000 + pixel * 16'h400 + register_of[index] * 4 + comp), data);
            check_word($sformatf("REG[%0d][%0d][%0d][%0d]", s, pixel, register_of[index], comp), data,
                       expected[QUAD * s + pixel][index][comp]);
          end
        end
      end
    end

    $display("LANES=%0d: %0d words checked", LANES, reads);
    if (errors == 0)
      $display("LANES2 PASS");
    else
      $display("LANES2 FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #200us;
    $display("ERROR time limit");
    $display("LANES2 FAIL");
    $finish;
  end

endmodule

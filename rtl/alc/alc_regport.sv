module alc_regport
  import kelowna_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         rac_req,
  input  logic                         rac_we,
  input  logic [15:0]                  rac_addr,
  // only the base field of a write is stored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [WORD_W-1:0]            rac_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                         rac_ack,
  output logic [WORD_W-1:0]            rac_rdata,
  input  logic [WORD_W-1:0]            dbg_rdata,

  input  logic                         ir_valid,
  input  logic                         sk_valid,
  input  logic [1:0]                   load_count,
  input  logic                         pair_done,
  output logic [GROUPS-1:0][ROW_W-1:0] base_table,

  output logic                         cr_enter,
  output logic                         cr_pending,
  output logic                         cr_pending_next,
  output logic                         cr_aged_next,
  output logic [INDEX_W-1:0]           cr_addr,
  input  logic                         cr_grant,
  input  logic                         cr_done,
  input  logic [VEC_W-1:0]             ram_rdata,

  output logic                         reg_pending,
  output logic                         reg_aged_next,
  output logic [INDEX_W-1:0]           reg_reg,
  output logic [1:0]                   reg_comp,
  output logic [1:0]                   reg_slice,
  output logic [1:0]                   reg_pixel,
  input  logic                         reg_grant
);

  localparam logic [WORD_W-1:0] ID_VALUE = 32'h4B52_4601;
  localparam int AGE_W = $clog2(FORCE_WAIT + 1);
  // the debug word of an issue clock t is captured at edge t + 11
  localparam int DBG_RETURN = 11;

  logic req_sync;
  logic req_core;
  logic pending_next;
  logic op_const_next;
  logic op_reg_next;
  logic [AGE_W-1:0] age_next;
  logic busy;
  logic pending;
  logic op_we;
  logic op_const;
  logic op_reg;
  logic [15:0] op_addr;
  logic [ROW_W-1:0] op_base;
  logic [AGE_W-1:0] age;
  logic [3:0] dbg_count;
  logic [WORD_W-1:0] pairs;
  logic pair_to_count;
  logic [WORD_W-1:0] pairs_next;
  logic port_const;
  logic port_reg;
  logic start;
  logic simple;
  logic done;
  logic [WORD_W-1:0] simple_rdata;
  logic [WORD_W-1:0] const_word;
  logic write_pairs;
  logic write_base;

  // the core reset must not clear the request, so that an acknowledge given before it is held
  sync_cell u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rac_req),
    .q     (req_sync)
  );

  // one clock more, to match the clock that the pair and load input registers add
  always_ff @(posedge clk) begin
    req_core <= req_sync;
  end

  // address map
  assign port_const = (rac_addr[15:10] == 6'b000100);
  assign port_reg = (rac_addr[15:14] == 2'b10);
  assign start = req_core & ~busy & ~rac_ack;
  assign cr_enter = rst_n & start & ~rac_we & port_const;

  assign cr_addr = op_addr[9:2];
  assign reg_reg = op_addr[9:2];
  assign reg_comp = op_addr[1:0];
  assign reg_pixel = op_addr[11:10];
  assign reg_slice = op_addr[13:12];
  assign cr_pending = pending & op_const;
  assign reg_pending = pending & op_reg;
  assign cr_pending_next = pending_next & op_const_next;
  assign cr_aged_next = (age_next == AGE_W'(FORCE_WAIT));
  assign reg_aged_next = pending_next & op_reg_next & (age_next == AGE_W'(FORCE_WAIT));

  always_comb begin
    simple_rdata = '0;
    if (op_addr == 16'h0000) begin
      simple_rdata = ID_VALUE;
    end else if (op_addr == 16'h0001) begin
      simple_rdata = {8'd0, 8'(SLICES), 8'(ALU_LATENCY), 8'(LANES)};
    end else if (op_addr == 16'h0002) begin
      simple_rdata = {28'd0, load_count, sk_valid, ir_valid};
    end else if (op_addr == 16'h0003) begin
      simple_rdata = pair_to_count ? pairs_next : pairs;
    end else if (op_addr[15:4] == 12'h010) begin
      simple_rdata = {24'd0, base_table[op_addr[3:0]], 1'b0};
    end
  end

  assign const_word = ram_rdata[op_addr[1:0] * WORD_W +: WORD_W];

  assign simple = busy & ~op_const & ~op_reg;
  assign done = busy & req_core & (simple | cr_done | (dbg_count == 4'd1));
  assign write_pairs = done & simple & op_we & (op_addr == 16'h0003);
  assign write_base = done & simple & op_we & (op_addr[15:4] == 12'h010);

  // access sequence
  always_comb begin
    pending_next = pending;
    op_const_next = op_const;
    op_reg_next = op_reg;
    age_next = age;
    if (!rst_n) begin
      pending_next = 1'b0;
      op_const_next = 1'b0;
      op_reg_next = 1'b0;
      age_next = '0;
    end else if (start) begin
      pending_next = ~rac_we & (port_const | port_reg);
      op_const_next = ~rac_we & port_const;
      op_reg_next = ~rac_we & port_reg;
      age_next = '0;
    end else if (busy && !req_core) begin
      pending_next = 1'b0;
    end else begin
      if (cr_grant || reg_grant) begin
        pending_next = 1'b0;
      end
      if (age != AGE_W'(FORCE_WAIT)) begin
        age_next = age + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    pending <= pending_next;
    op_const <= op_const_next;
    op_reg <= op_reg_next;
    age <= age_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      op_we <= 1'b0;
      op_addr <= '0;
      op_base <= '0;
      dbg_count <= '0;
      rac_ack <= rac_ack & req_core;
    end else begin
      if (start) begin
        busy <= 1'b1;
        op_we <= rac_we;
        op_addr <= rac_addr;
        op_base <= rac_wdata[ROW_W:1];
      end else if (busy && !req_core) begin
        busy <= 1'b0;
        dbg_count <= '0;
      end else begin
        if (done) begin
          busy <= 1'b0;
          rac_ack <= 1'b1;
        end
        if (reg_grant) begin
          dbg_count <= 4'(DBG_RETURN - 1);
        end else if (dbg_count != 4'd0) begin
          dbg_count <= dbg_count - 1'b1;
        end
      end
      if (rac_ack && !req_core) begin
        rac_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (done) begin
      if (op_const) begin
        rac_rdata <= const_word;
      end else if (op_reg) begin
        rac_rdata <= dbg_rdata;
      end else begin
        rac_rdata <= simple_rdata;
      end
    end
  end

  // base table and pair counter
  // pair_to_count holds a pair for one clock after the last clock of its last
  // issue cycle, which keeps the issue decision away from the counter; pairs
  // then adds it. A read or write in clock e returns pairs plus pair_to_count:
  // every pair whose last issue cycle ended before e. A write then clears
  // them, and the pair that ends in clock e is added in the next clock.
  assign pairs_next = pairs + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_table <= '0;
      pairs <= '0;
      pair_to_count <= 1'b0;
    end else begin
      if (write_base) begin
        base_table[op_addr[3:0]] <= op_base;
      end
      pair_to_count <= pair_done;
      if (write_pairs) begin
        pairs <= '0;
      end else if (pair_to_count) begin
        pairs <= pairs_next;
      end
    end
  end

endmodule

module alc_issue
  import kelowna_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 rst_port_n,

  input  logic                                 seq_valid,
  input  logic [PAIR_W-1:0]                    seq_pair,
  output logic                                 seq_stall,
  input  logic [GROUPS-1:0][ROW_W-1:0]         base_table,

  input  logic                                 load_wait_next,
  input  logic                                 const_force_next,
  input  logic                                 reg_pending,
  input  logic                                 reg_aged_next,
  input  logic [INDEX_W-1:0]                   reg_reg,
  input  logic [1:0]                           reg_comp,
  input  logic [1:0]                           reg_slice,
  input  logic [1:0]                           reg_pixel,
  output logic                                 reg_grant,

  output logic                                 const_use,
  output logic [INDEX_W-1:0]                   const_addr,

  output logic                                 ir_valid,
  output logic                                 sk_valid,
  output logic                                 ir_take_port,
  output logic                                 ir_take_skid,
  output logic                                 sk_take_port,
  output logic                                 pair_done,
  output logic                                 const_use_next,
  output logic                                 ir_valid_next,
  output logic                                 ir_fresh_next,
  output logic [5:0]                           ir_rd_const_next,
  output logic [5:0][INDEX_W-1:0]              ir_addr_next,
  output logic                                 sk_valid_next,
  output logic [5:0]                           sk_rd_const_next,
  output logic [5:0][INDEX_W-1:0]              sk_addr_next,

  output logic [1:0]                           a_deliver,
  output logic [5:0]                           a_load,
  output logic [5:0]                           a_rd_reg,
  output logic [5:0]                           a_rd_const,
  output logic [5:0][INDEX_W-1:0]              a_addr,
  output logic [SLOTS-1:0][1:0]                a_comp,
  output logic [SLOTS-1:0]                     a_neg,
  output logic [SLOTS-1:0]                     a_abs,
  output logic                                 a_dbg,
  output logic [INDEX_W-1:0]                   a_dbg_reg,
  output logic [1:0]                           a_dbg_comp,
  output logic [1:0]                           a_dbg_slice,
  output logic [1:0]                           a_dbg_pixel,
  output logic [2:1][5:0]                      a_vec_hit,
  output logic [2:1][5:0]                      a_sca_hit,
  output logic [2:1]                           a_dbg_vec_hit,
  output logic [2:1]                           a_dbg_sca_hit,

  output logic [PHASE_W-1:0]                   e_tag,
  output logic                                 e_vwe,
  output logic [INDEX_W-1:0]                   e_vreg,
  output logic [3:0]                           e_vmask,
  output logic [3:0][1:0]                      e_vvalue,
  output logic                                 e_swe,
  output logic [INDEX_W-1:0]                   e_sreg,
  output logic [1:0]                           e_scomp,
  output logic [2:1][3:0]                      f_vmask,
  output logic [2:1][3:0][1:0]                 f_vvalue,
  output logic [2:1][1:0]                      f_scomp
);

  localparam int SOURCES = 6;
  localparam int DEPTH = INTERLOCK_DISTANCE + 2;
  localparam int MATCH_DEPTH = INTERLOCK_DISTANCE + 1;
  localparam int WRITE_W = 2 * (1 + INDEX_W) + 4 + 8 + 2;
  localparam int REC_W = SOURCES * (2 + INDEX_W + 4 + 6) + SLOTS * 4 + 3 * 7 + WRITE_W;

  // decoded pair fields
  logic [5:0] d_rd_reg;
  logic [5:0] d_rd_const;
  logic [5:0][INDEX_W-1:0] d_addr;
  logic [5:0][3:0] d_rmask;
  logic [5:0][5:0] d_cycle;
  logic [SLOTS-1:0][1:0] d_comp;
  logic [SLOTS-1:0] d_neg;
  logic [SLOTS-1:0] d_abs;
  logic [6:0] d_last;
  logic [6:0] d_dvec;
  logic [6:0] d_dsca;
  logic d_vwe;
  logic [INDEX_W-1:0] d_vreg;
  logic [3:0] d_vmask;
  logic [3:0][1:0] d_vvalue;
  logic d_swe;
  logic [INDEX_W-1:0] d_sreg;
  logic [1:0] d_scomp;

  logic p_valid;
  logic p_stalled;
  logic [PAIR_W-1:0] p_pair;

  logic [REC_W-1:0] port_rec;
  logic [REC_W-1:0] ir_rec;
  logic [REC_W-1:0] sk_rec;
  logic [REC_W-1:0] ir_shifted;
  logic [REC_W-1:0] ir_rec_next;
  logic [REC_W-1:0] sk_rec_next;

  // issue register fields
  logic ir_started;
  logic [5:0] ir_rd_const;
  logic [5:0][INDEX_W-1:0] ir_addr;
  logic [5:0] ir_rd_reg;
  logic [5:0][3:0] ir_rmask;
  logic [5:0][5:0] ir_cycle;
  logic [5:0][5:0] ir_cycle_shift;
  logic [SLOTS-1:0][1:0] ir_comp;
  logic [SLOTS-1:0] ir_neg;
  logic [SLOTS-1:0] ir_abs;
  logic [6:0] ir_last;
  logic [6:0] ir_dvec;
  logic [6:0] ir_dsca;
  logic ir_vwe;
  logic [INDEX_W-1:0] ir_vreg;
  logic [3:0] ir_vmask;
  logic [3:0][1:0] ir_vvalue;
  logic ir_swe;
  logic [INDEX_W-1:0] ir_sreg;
  logic [1:0] ir_scomp;

  // allocation register and history of write records
  // destinations and phase tags are matched a clock ahead of the masks and
  // values, so they need one entry less
  logic [MATCH_DEPTH-1:0][PHASE_W-1:0] w_tag;
  logic [MATCH_DEPTH-1:0] w_vwe;
  logic [MATCH_DEPTH-1:0][INDEX_W-1:0] w_vreg;
  logic [DEPTH-1:0][3:0] w_vmask;
  logic [DEPTH-1:0][3:0][1:0] w_vvalue;
  logic [MATCH_DEPTH-1:0] w_swe;
  logic [MATCH_DEPTH-1:0][INDEX_W-1:0] w_sreg;
  logic [DEPTH-1:0][1:0] w_scomp;

  // forwarding matches of the next allocation register
  logic [2:1][5:0] vec_hit;
  logic [2:1][5:0] sca_hit;
  logic [2:1] dbg_vec_hit;
  logic [2:1] dbg_sca_hit;

  // state of the next clock, for the decisions taken a clock ahead
  logic ir_started_next;
  logic [PHASE_W-1:0] phase_next;
  logic [5:0][3:0] ir_rmask_next;
  logic [5:0][5:0] ir_cycle_ahead;
  logic ir_last_now_next;
  logic [MATCH_DEPTH-1:0][PHASE_W-1:0] w_tag_next;
  logic [MATCH_DEPTH-1:0] w_vwe_next;
  logic [MATCH_DEPTH-1:0][INDEX_W-1:0] w_vreg_next;
  logic [DEPTH-1:0][3:0] w_vmask_next;
  logic [DEPTH-1:0][3:0][1:0] w_vvalue_next;
  logic [MATCH_DEPTH-1:0] w_swe_next;
  logic [MATCH_DEPTH-1:0][INDEX_W-1:0] w_sreg_next;
  logic [DEPTH-1:0][1:0] w_scomp_next;
  logic hazard_next;
  logic hold_next;
  logic hold_q;
  logic cont_next;
  logic pair_on_next;
  logic leave_next;
  logic now_const_next;

  logic [PHASE_W-1:0] phase;
  logic [PHASE_W-1:0] clock_phase;
  logic [PHASE_W-1:0] reg_phase;
  logic now_even;
  logic now_odd;
  logic now_const;
  logic cont;
  logic hold;
  logic start;
  logic pair_on;
  logic last_phase;
  logic cycle_end;
  logic leave;
  logic accept;
  logic ir_free;
  logic ir_step;
  logic use_even;
  logic use_odd;

  // pair input register, with no logic ahead of it
  always_ff @(posedge clk) begin
    p_valid <= seq_valid;
    p_stalled <= seq_stall;
    p_pair <= seq_pair;
  end

  alc_decode u_decode (
    .pair        (p_pair),
    .base_table  (base_table),
    .rd_reg      (d_rd_reg),
    .rd_const    (d_rd_const),
    .addr        (d_addr),
    .rmask       (d_rmask),
    .read_cycle  (d_cycle),
    .comp        (d_comp),
    .neg         (d_neg),
    .absolute    (d_abs),
    .last        (d_last),
    .deliver_vec (d_dvec),
    .deliver_sca (d_dsca),
    .vec_we      (d_vwe),
    .vec_reg     (d_vreg),
    .vec_mask    (d_vmask),
    .vec_value   (d_vvalue),
    .sca_we      (d_swe),
    .sca_reg     (d_sreg),
    .sca_comp    (d_scomp)
  );

  // pair record, constant sources first for the skid's order check
  assign port_rec = {d_rd_const, d_addr, d_rd_reg, d_rmask, d_cycle, d_comp, d_neg, d_abs,
                     d_last, d_dvec, d_dsca, d_vwe, d_vreg, d_vmask, d_vvalue, d_swe, d_sreg, d_scomp};
  assign {ir_rd_const, ir_addr, ir_rd_reg, ir_rmask, ir_cycle, ir_comp, ir_neg, ir_abs,
          ir_last, ir_dvec, ir_dsca, ir_vwe, ir_vreg, ir_vmask, ir_vvalue, ir_swe, ir_sreg, ir_scomp} = ir_rec;

  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      ir_cycle_shift[i] = ir_cycle[i] >> 1;
    end
  end

  assign ir_shifted = {ir_rd_const, ir_addr, ir_rd_reg, ir_rmask, ir_cycle_shift, ir_comp, ir_neg, ir_abs,
                       ir_last >> 1, ir_dvec >> 1, ir_dsca >> 1, ir_vwe, ir_vreg, ir_vmask, ir_vvalue,
                       ir_swe, ir_sreg, ir_scomp};

  // reads of the current issue cycle
  always_comb begin
    now_even = 1'b0;
    now_odd = 1'b0;
    now_const = 1'b0;
    const_addr = '0;
    for (int i = 0; i < SOURCES; i++) begin
      now_even = now_even | (ir_rd_reg[i] & ir_cycle[i][0] & ~ir_addr[i][0]);
      now_odd = now_odd | (ir_rd_reg[i] & ir_cycle[i][0] & ir_addr[i][0]);
      now_const = now_const | (ir_rd_const[i] & ir_cycle[i][0]);
      const_addr = const_addr | ({INDEX_W{ir_rd_const[i] & ir_cycle[i][0]}} & ir_addr[i]);
    end
  end

  // data interlock against the previous five issue clocks, for the next clock
  always_comb begin
    hazard_next = 1'b0;
    for (int d = 0; d < INTERLOCK_DISTANCE - 1; d++) begin
      for (int i = 0; i < SOURCES; i++) begin
        if ((w_tag_next[d] == '0) && w_vwe_next[d] && (w_vreg_next[d] == ir_addr_next[i])
            && |(w_vmask_next[d] & ir_rmask_next[i])) begin
          hazard_next = 1'b1;
        end
        if ((w_tag_next[d] == '0) && w_swe_next[d] && (w_sreg_next[d] == ir_addr_next[i])
            && ir_rmask_next[i][w_scomp_next[d]]) begin
          hazard_next = 1'b1;
        end
      end
    end
  end

  // issue decision
  assign cont = (phase != '0);
  assign hold = hold_q;
  assign start = ir_valid & ~cont & ~hold;
  assign pair_on = start | cont;
  assign last_phase = (phase == PHASE_W'(PHASES - 1));
  assign cycle_end = pair_on & last_phase;
  assign leave = cycle_end & ir_last[0];
  assign pair_done = leave;

  assign use_even = pair_on & now_even;
  assign use_odd = pair_on & now_odd;
  assign const_use = pair_on & now_const;

  // register-port read of the register file
  assign reg_phase = PHASE_W'(int'(reg_pixel) / LANES);
  assign clock_phase = cont ? phase : ((start | ~reg_pending) ? '0 : reg_phase);
  assign reg_grant = reg_pending & ~(reg_reg[0] ? use_odd : use_even) & (clock_phase == reg_phase);

  // forwarding matches against issue clocks t-6 and t-7 of the same phase
  // in entries 5 and 6, which shift into 6 and 7 with the allocation register
  always_comb begin
    for (int f = 1; f <= 2; f++) begin
      int k;
      logic same_phase;
      k = INTERLOCK_DISTANCE + f - 2;
      same_phase = (w_tag[k] == clock_phase);
      for (int i = 0; i < SOURCES; i++) begin
        vec_hit[f][i] = w_vwe[k] && (w_vreg[k] == ir_addr[i]) && same_phase;
        sca_hit[f][i] = w_swe[k] && (w_sreg[k] == ir_addr[i]) && same_phase;
      end
      dbg_vec_hit[f] = w_vwe[k] && (w_vreg[k] == reg_reg) && same_phase;
      dbg_sca_hit[f] = w_swe[k] && (w_sreg[k] == reg_reg) && same_phase;
    end
  end

  // issue and skid registers
  // The pair in the input register is decoded while the issue decision is
  // made, so it enters the issue register through the last choice.
  assign accept = p_valid & ~p_stalled;
  assign ir_free = ~ir_valid | leave;
  assign ir_take_skid = ir_free & sk_valid;
  assign ir_take_port = ir_free & ~sk_valid & accept;
  assign sk_take_port = accept & ~ir_free;
  assign ir_step = ir_valid & cycle_end & ~ir_last[0];

  always_comb begin
    ir_valid_next = ir_valid;
    ir_started_next = ir_started;
    if (!ir_valid) begin
      ir_valid_next = sk_valid | accept;
      ir_started_next = 1'b0;
    end else if (cycle_end) begin
      ir_valid_next = ~ir_last[0] | sk_valid | accept;
      ir_started_next = ~ir_last[0];
    end
    if (!rst_n) begin
      ir_valid_next = 1'b0;
      ir_started_next = 1'b0;
    end
  end

  always_comb begin
    ir_rec_next = ir_rec;
    if (!rst_n) begin
      ir_rec_next = '0;
    end else if (ir_take_port) begin
      ir_rec_next = port_rec;
    end else if (ir_take_skid) begin
      ir_rec_next = sk_rec;
    end else if (ir_step) begin
      ir_rec_next = ir_shifted;
    end
  end

  // a skid register that is not full may take any offered pair, only its valid bit counts
  always_comb begin
    sk_valid_next = (sk_valid | accept) & ~ir_free;
    sk_rec_next = sk_rec;
    if (!sk_valid && accept) begin
      sk_rec_next = port_rec;
    end
    if (!rst_n) begin
      sk_valid_next = 1'b0;
      sk_rec_next = '0;
    end
  end

  assign phase_next = (rst_n && pair_on && !last_phase) ? phase + 1'b1 : '0;

  always_ff @(posedge clk) begin
    ir_valid <= ir_valid_next;
    ir_started <= ir_started_next;
    ir_rec <= ir_rec_next;
    sk_valid <= sk_valid_next;
    sk_rec <= sk_rec_next;
    phase <= phase_next;
  end

  // decisions of the next clock
  // The stall is a register output that must show the state of the clock
  // in which it is seen, so it and the hold are taken from the next state.
  assign ir_fresh_next = ~ir_started_next;
  assign ir_rd_const_next = ir_rec_next[REC_W-1 -: SOURCES];
  assign ir_addr_next = ir_rec_next[REC_W-SOURCES-1 -: SOURCES * INDEX_W];
  assign ir_rmask_next = ir_rec_next[REC_W-SOURCES-SOURCES*INDEX_W-SOURCES-1 -: SOURCES * 4];
  assign ir_cycle_ahead = ir_rec_next[REC_W-SOURCES-SOURCES*INDEX_W-SOURCES-SOURCES*4-1 -: SOURCES * 6];
  assign ir_last_now_next = ir_rec_next[WRITE_W + 2 * 7];
  assign sk_rd_const_next = sk_rec_next[REC_W-1 -: SOURCES];
  assign sk_addr_next = sk_rec_next[REC_W-SOURCES-1 -: SOURCES * INDEX_W];

  assign hold_next = ir_fresh_next & (hazard_next | load_wait_next | const_force_next | reg_aged_next);
  assign cont_next = (phase_next != '0);
  assign pair_on_next = (ir_valid_next & ~cont_next & ~hold_next) | cont_next;
  assign leave_next = pair_on_next & (phase_next == PHASE_W'(PHASES - 1)) & ir_last_now_next;

  always_comb begin
    now_const_next = 1'b0;
    for (int i = 0; i < SOURCES; i++) begin
      now_const_next = now_const_next | (ir_rd_const_next[i] & ir_cycle_ahead[i][0]);
    end
  end

  assign const_use_next = pair_on_next & now_const_next;

  always_ff @(posedge clk) begin
    hold_q <= hold_next;
    if (!rst_port_n) begin
      seq_stall <= 1'b1;
    end else begin
      seq_stall <= ir_valid_next & ~leave_next;
    end
  end

  // allocation register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_deliver <= '0;
      a_load <= '0;
      a_rd_reg <= '0;
      a_rd_const <= '0;
      a_addr <= '0;
      a_comp <= '0;
      a_neg <= '0;
      a_abs <= '0;
      a_dbg <= 1'b0;
      a_dbg_reg <= '0;
      a_dbg_comp <= '0;
      a_dbg_slice <= '0;
      a_dbg_pixel <= '0;
      a_vec_hit <= '0;
      a_sca_hit <= '0;
      a_dbg_vec_hit <= '0;
      a_dbg_sca_hit <= '0;
    end else begin
      a_deliver <= {pair_on & ir_dsca[0], pair_on & ir_dvec[0]};
      for (int i = 0; i < SOURCES; i++) begin
        a_load[i] <= pair_on & ir_cycle[i][0];
      end
      a_rd_reg <= ir_rd_reg;
      a_rd_const <= ir_rd_const;
      a_addr <= ir_addr;
      a_comp <= ir_comp;
      a_neg <= ir_neg;
      a_abs <= ir_abs;
      a_dbg <= reg_grant;
      a_dbg_reg <= reg_reg;
      a_dbg_comp <= reg_comp;
      a_dbg_slice <= reg_slice;
      a_dbg_pixel <= reg_pixel;
      a_vec_hit <= vec_hit;
      a_sca_hit <= sca_hit;
      a_dbg_vec_hit <= dbg_vec_hit;
      a_dbg_sca_hit <= dbg_sca_hit;
    end
  end

  // write record of this clock, then the issue history
  always_comb begin
    w_tag_next[0] = clock_phase;
    w_vwe_next[0] = pair_on & ir_dvec[0] & ir_vwe;
    w_vreg_next[0] = ir_vreg;
    w_vmask_next[0] = ir_vmask;
    w_vvalue_next[0] = ir_vvalue;
    w_swe_next[0] = pair_on & ir_dsca[0] & ir_swe;
    w_sreg_next[0] = ir_sreg;
    w_scomp_next[0] = ir_scomp;
    for (int k = 1; k < MATCH_DEPTH; k++) begin
      w_tag_next[k] = w_tag[k-1];
      w_vwe_next[k] = w_vwe[k-1];
      w_vreg_next[k] = w_vreg[k-1];
      w_swe_next[k] = w_swe[k-1];
      w_sreg_next[k] = w_sreg[k-1];
    end
    for (int k = 1; k < DEPTH; k++) begin
      w_vmask_next[k] = w_vmask[k-1];
      w_vvalue_next[k] = w_vvalue[k-1];
      w_scomp_next[k] = w_scomp[k-1];
    end
    if (!rst_n) begin
      w_tag_next = '0;
      w_vwe_next = '0;
      w_vreg_next = '0;
      w_vmask_next = '0;
      w_vvalue_next = '0;
      w_swe_next = '0;
      w_sreg_next = '0;
      w_scomp_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    w_tag <= w_tag_next;
    w_vwe <= w_vwe_next;
    w_vreg <= w_vreg_next;
    w_vmask <= w_vmask_next;
    w_vvalue <= w_vvalue_next;
    w_swe <= w_swe_next;
    w_sreg <= w_sreg_next;
    w_scomp <= w_scomp_next;
  end

  // write record of the allocation register, and masks and values of issue clocks t-6 and t-7
  assign e_tag = w_tag[0];
  assign e_vwe = w_vwe[0];
  assign e_vreg = w_vreg[0];
  assign e_vmask = w_vmask[0];
  assign e_vvalue = w_vvalue[0];
  assign e_swe = w_swe[0];
  assign e_sreg = w_sreg[0];
  assign e_scomp = w_scomp[0];

  always_comb begin
    for (int f = 1; f <= 2; f++) begin
      f_vmask[f] = w_vmask[INTERLOCK_DISTANCE + f - 1];
      f_vvalue[f] = w_vvalue[INTERLOCK_DISTANCE + f - 1];
      f_scomp[f] = w_scomp[INTERLOCK_DISTANCE + f - 1];
    end
  end

endmodule

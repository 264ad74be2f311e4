module slice
  import kelowna_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [ICTL_W-1:0]            issue_ctl,
  input  logic [VEC_W-1:0]             const_data,
  input  logic [WCTL_W-1:0]            write_ctl,
  output logic [1:0]                   opnd_valid,
  output logic [LANES*LANE_OPND_W-1:0] opnd_data,
  input  logic [LANES*LANE_RES_W-1:0]  res_data,
  output logic [WORD_W-1:0]            dbg_rdata,
  input  logic                         scan_en,
  input  logic [SLICE_CHAINS-1:0]      scan_in,
  output logic [SLICE_CHAINS-1:0]      scan_out
);

  localparam int SLOTS_W = SLOTS * SLOT_CTL_W;

  // control input register (edge 5)
  logic [1:0]         deliver_e5;
  logic               dbg_en_e5;
  logic [PHASE_W-1:0] phase_e5;
  logic               ren_even_e5;
  logic               ren_odd_e5;
  logic [ROW_W-1:0]   row_even_e5;
  logic [ROW_W-1:0]   row_odd_e5;
  logic [SLOTS_W-1:0] slot_ctl_e5;
  logic [1:0]         dbg_pixel_e5;
  logic [SEL_W-1:0]   dbg_sel_e5;
  logic [VEC_W-1:0]   const_e5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deliver_e5 <= '0;
      dbg_en_e5 <= 1'b0;
    end else begin
      deliver_e5 <= issue_ctl[ICTL_DELIVER +: 2];
      dbg_en_e5 <= issue_ctl[ICTL_DBG_EN];
    end
  end

  always_ff @(posedge clk) begin
    phase_e5 <= issue_ctl[ICTL_PHASE +: PHASE_W];
    ren_even_e5 <= issue_ctl[ICTL_REN_EVEN];
    ren_odd_e5 <= issue_ctl[ICTL_REN_ODD];
    row_even_e5 <= issue_ctl[ICTL_ROW_EVEN +: ROW_W];
    row_odd_e5 <= issue_ctl[ICTL_ROW_ODD +: ROW_W];
    slot_ctl_e5 <= issue_ctl[ICTL_SLOT +: SLOTS_W];
    dbg_pixel_e5 <= issue_ctl[ICTL_DBG_PIXEL +: 2];
    dbg_sel_e5 <= issue_ctl[ICTL_DBG_SEL +: SEL_W];
    const_e5 <= const_data;
  end

  // control and constant delay register (edge 6)
  logic [1:0]         deliver_e6;
  logic               dbg_en_e6;
  logic [PHASE_W-1:0] phase_e6;
  logic [SLOTS_W-1:0] slot_ctl_e6;
  logic [1:0]         dbg_pixel_e6;
  logic [SEL_W-1:0]   dbg_sel_e6;
  logic [VEC_W-1:0]   const_e6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deliver_e6 <= '0;
      dbg_en_e6 <= 1'b0;
    end else begin
      deliver_e6 <= deliver_e5;
      dbg_en_e6 <= dbg_en_e5;
    end
  end

  always_ff @(posedge clk) begin
    phase_e6 <= phase_e5;
    slot_ctl_e6 <= slot_ctl_e5;
    dbg_pixel_e6 <= dbg_pixel_e5;
    dbg_sel_e6 <= dbg_sel_e5;
    const_e6 <= const_e5;
  end

  // write control input register and result input register (edge 12)
  logic [MACROS-1:0]           we_e12;
  logic [PHASE_W-1:0]          write_phase_e12;
  logic [MACROS*ROW_W-1:0]     write_row_e12;
  logic [MACROS*2-1:0]         write_mask_e12;
  logic [MACROS*4-1:0]         write_select_e12;
  logic [LANES*LANE_RES_W-1:0] result_e12;

  for (genvar m = 0; m < MACROS; m++) begin : g_write_ctl
    localparam int BASE = WCTL_MACRO + MACRO_CTL_W * m;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        we_e12[m] <= 1'b0;
      end else begin
        we_e12[m] <= write_ctl[BASE + MCTL_WE];
      end
    end

    always_ff @(posedge clk) begin
      write_row_e12[ROW_W*m +: ROW_W] <= write_ctl[BASE + MCTL_ROW +: ROW_W];
      write_mask_e12[2*m +: 2] <= write_ctl[BASE + MCTL_MASK +: 2];
      write_select_e12[4*m +: 4] <= write_ctl[BASE + MCTL_DSEL +: 4];
    end
  end

  always_ff @(posedge clk) begin
    write_phase_e12 <= write_ctl[WCTL_PHASE +: PHASE_W];
    result_e12 <= res_data;
  end

  // forwarding registers 1 and 2 (edges 13 and 14)
  logic [LANES*LANE_RES_W-1:0] forward1;
  logic [LANES*LANE_RES_W-1:0] forward2;

  always_ff @(posedge clk) begin
    forward1 <= result_e12;
    forward2 <= forward1;
  end

  // register file, four macros per pixel
  logic [VEC_W-1:0] pixel_even [PIXELS];
  logic [VEC_W-1:0] pixel_odd [PIXELS];

  for (genvar p = 0; p < PIXELS; p++) begin : g_pixel
    // pixel p travels on lane p mod LANES in phase p / LANES
    localparam int LANE = p % LANES;
    localparam int PHASE = p / LANES;

    logic in_read_phase;
    logic in_write_phase;

    assign in_read_phase = PHASES == 1 || phase_e5 == PHASE_W'(PHASE);
    assign in_write_phase = PHASES == 1 || write_phase_e12 == PHASE_W'(PHASE);

    slice_pixel u_pixel (
      .clk          (clk),
      .read_even    (ren_even_e5 & in_read_phase),
      .read_odd     (ren_odd_e5 & in_read_phase),
      .row_even     (row_even_e5),
      .row_odd      (row_odd_e5),
      .write_enable (we_e12 & {MACROS{in_write_phase & rst_n}}),
      .write_row    (write_row_e12),
      .write_mask   (write_mask_e12),
      .write_select (write_select_e12),
      .result       (result_e12[LANE_RES_W*LANE +: LANE_RES_W]),
      .data_even    (pixel_even[p]),
      .data_odd     (pixel_odd[p])
    );
  end

  // read data register (edge 7), pixels of the phase
  logic [LANES*VEC_W-1:0] even_e7;
  logic [LANES*VEC_W-1:0] odd_e7;

  for (genvar l = 0; l < LANES; l++) begin : g_read
    logic [VEC_W-1:0] even;
    logic [VEC_W-1:0] odd;

    if (LANES + l < PIXELS) begin : g_phased
      assign even = phase_e6 == PHASE_W'(1) ? pixel_even[LANES + l] : pixel_even[l];
      assign odd = phase_e6 == PHASE_W'(1) ? pixel_odd[LANES + l] : pixel_odd[l];
    end else begin : g_fixed
      assign even = pixel_even[l];
      assign odd = pixel_odd[l];
    end

    always_ff @(posedge clk) begin
      even_e7[VEC_W*l +: VEC_W] <= even;
      odd_e7[VEC_W*l +: VEC_W] <= odd;
    end
  end

  // debug word source: lane of the addressed pixel, group and component
  logic       dbg_hit;
  logic [1:0] dbg_lane;
  logic       dbg_group_valid;
  logic [1:0] dbg_group;

  always_comb begin
    dbg_hit = 1'b0;
    dbg_lane = '0;
    for (int p = 0; p < PIXELS; p++) begin
      if (dbg_pixel_e6 == 2'(p)) begin
        dbg_hit = PHASES == 1 || phase_e6 == PHASE_W'(p / LANES);
        dbg_lane = 2'(p % LANES);
      end
    end
  end

  always_comb begin
    dbg_group_valid = 1'b1;
    case (dbg_sel_e6[SEL_W-1:2])
      3'(SEL_EVEN / 4): dbg_group = 2'd0;
      3'(SEL_ODD / 4): dbg_group = 2'd1;
      3'(SEL_FWD1 / 4): dbg_group = 2'd2;
      3'(SEL_FWD2 / 4): dbg_group = 2'd3;
      default: begin
        dbg_group = 2'd0;
        dbg_group_valid = 1'b0;
      end
    endcase
  end

  // control delay register (edge 7)
  // Every lane has its own copy of the slot controls and of the debug select,
  // so that each lane decodes them in its own column.
  logic [1:0]                    deliver_e7;
  logic [LANES-1:0][SLOTS_W-1:0] slot_ctl_e7;
  logic [LANES-1:0]              dbg_en_e7;
  logic [LANES-1:0][3:0]         dbg_index_e7;
  logic [VEC_W-1:0]              const_e7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deliver_e7 <= '0;
      dbg_en_e7 <= '0;
    end else begin
      deliver_e7 <= deliver_e6;
      for (int l = 0; l < LANES; l++) begin
        dbg_en_e7[l] <= dbg_en_e6 & dbg_hit & dbg_group_valid & (dbg_lane == 2'(l));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      slot_ctl_e7[l] <= slot_ctl_e6;
      dbg_index_e7[l] <= {dbg_group, dbg_sel_e6[1:0]};
    end
    const_e7 <= const_e6;
  end

  // crossbar and operand output register (edge 8)
  // Pixels l, l + LANES and so on travel on lane l, one in each phase, and
  // each keeps its own operand registers. A register loads in the clock of
  // its pixel's phase, and the lane shows the pixel of the registered phase.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int LANE_PIXELS = (PIXELS - l + LANES - 1) / LANES;

    logic [LANE_PIXELS-1:0] pixel_load;

    if (PHASES == 1) begin : g_one_phase
      assign pixel_load = 1'b1;
    end else begin : g_phases
      // phase of the crossbar clock, own copy per lane
      logic [PHASE_W-1:0] phase_e7;

      always_ff @(posedge clk) begin
        phase_e7 <= phase_e6;
      end

      for (genvar q = 0; q < LANE_PIXELS; q++) begin : g_load
        assign pixel_load[q] = (phase_e7 == PHASE_W'(q));
      end
    end

    for (genvar j = 0; j < SLOTS; j++) begin : g_slot
      localparam int BASE = SLOT_CTL_W * j;

      logic [WORD_W-1:0]                  value;
      logic [LANE_PIXELS-1:0][WORD_W-1:0] pixel_word;

      slice_slot u_slot (
        .select   (slot_ctl_e7[l][BASE + SLOT_SEL +: SEL_W]),
        .negate   (slot_ctl_e7[l][BASE + SLOT_NEG]),
        .absolute (slot_ctl_e7[l][BASE + SLOT_ABS]),
        .even     (even_e7[VEC_W*l +: VEC_W]),
        .odd      (odd_e7[VEC_W*l +: VEC_W]),
        .constant (const_e7),
        .forward1 (forward1[LANE_RES_W*l +: LANE_RES_W]),
        .forward2 (forward2[LANE_RES_W*l +: LANE_RES_W]),
        .value    (value)
      );

      // operand register of each pixel, loads only with its load bit
      for (genvar q = 0; q < LANE_PIXELS; q++) begin : g_phase
        logic              gated_clk;
        logic [WORD_W-1:0] operand;

        clock_gate u_gate (
          .clk         (clk),
          .enable      (slot_ctl_e7[l][BASE + SLOT_LOAD] & pixel_load[q]),
          .test_enable (scan_en),
          .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
          operand <= value;
        end

        assign pixel_word[q] = operand;
      end

      if (LANE_PIXELS == 1) begin : g_one_pixel
        assign opnd_data[LANE_OPND_W*l + WORD_W*j +: WORD_W] = pixel_word[0];
      end else begin : g_pixels
        // pixel shown in the output clock, a copy for each slot
        logic [LANE_PIXELS-1:0] shown_e8;
        logic [WORD_W-1:0]      shown;

        always_ff @(posedge clk) begin
          shown_e8 <= pixel_load;
        end

        always_comb begin
          shown = '0;
          for (int q = 0; q < LANE_PIXELS; q++) begin
            shown = shown | (pixel_word[q] & {WORD_W{shown_e8[q]}});
          end
        end

        assign opnd_data[LANE_OPND_W*l + WORD_W*j +: WORD_W] = shown;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      opnd_valid <= '0;
    end else begin
      opnd_valid <= deliver_e7;
    end
  end

  // debug word register (edge 8)
  slice_debug u_debug (
    .clk      (clk),
    .enable   (dbg_en_e7),
    .index    (dbg_index_e7),
    .even     (even_e7),
    .odd      (odd_e7),
    .forward1 (forward1),
    .forward2 (forward2),
    .word     (dbg_rdata)
  );

  // scan chains are stitched in layout
  assign scan_out = '0;

  // the slice number is applied to the debug enable above the slice
  logic unused_inputs;
  assign unused_inputs = ^{issue_ctl[ICTL_DBG_SLICE +: 2], scan_in};

endmodule

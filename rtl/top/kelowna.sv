module kelowna
  import kelowna_pkg::*;
(
  input  logic                           clk,
  input  logic                           clk_reg,
  input  logic                           rst_n,
  input  logic                           rst_reg_n,

  input  logic                           seq_valid,
  input  logic [PAIR_W-1:0]              seq_pair,
  output logic                           seq_stall,

  output logic [1:0]                     opnd_valid_s0,
  output logic [1:0]                     opnd_valid_s1,
  output logic [1:0]                     opnd_valid_s2,
  output logic [1:0]                     opnd_valid_s3,
  output logic [LANES*LANE_OPND_W-1:0]   opnd_data_s0,
  output logic [LANES*LANE_OPND_W-1:0]   opnd_data_s1,
  output logic [LANES*LANE_OPND_W-1:0]   opnd_data_s2,
  output logic [LANES*LANE_OPND_W-1:0]   opnd_data_s3,
  input  logic [LANES*LANE_RES_W-1:0]    res_data_s0,
  input  logic [LANES*LANE_RES_W-1:0]    res_data_s1,
  input  logic [LANES*LANE_RES_W-1:0]    res_data_s2,
  input  logic [LANES*LANE_RES_W-1:0]    res_data_s3,

  input  logic                           cload_valid,
  input  logic [$clog2(CONSTS)-1:0]      cload_addr,
  input  logic [VEC_W-1:0]               cload_data,
  output logic                           cload_ready,

  input  logic                           reg_req,
  input  logic                           reg_we,
  input  logic [15:0]                    reg_addr,
  input  logic [WORD_W-1:0]              reg_wdata,
  output logic                           reg_ack,
  output logic [WORD_W-1:0]              reg_rdata,

  input  logic                           scan_en,
  // bits 20 to 18 feed the top's own chains, which are stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_CHAINS-1:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_CHAINS-1:0]          scan_out
);

  localparam int ALC_SCAN = SLICES * SLICE_CHAINS;
  localparam int TOP_SCAN = ALC_SCAN + ALC_CHAINS;
  localparam int WRITE_STAGES = ALU_LATENCY + 3;

  function automatic logic [ICTL_W-1:0] issue_enable_mask();
    logic [ICTL_W-1:0] mask;
    mask = '0;
    mask[ICTL_DELIVER +: 2] = 2'b11;
    mask[ICTL_REN_EVEN] = 1'b1;
    mask[ICTL_REN_ODD] = 1'b1;
    for (int s = 0; s < SLOTS; s++) begin
      mask[ICTL_SLOT + s * SLOT_CTL_W + SLOT_LOAD] = 1'b1;
    end
    mask[ICTL_DBG_EN] = 1'b1;
    return mask;
  endfunction

  function automatic logic [WCTL_W-1:0] write_enable_mask();
    logic [WCTL_W-1:0] mask;
    mask = '0;
    for (int m = 0; m < MACROS; m++) begin
      mask[WCTL_MACRO + m * MACRO_CTL_W + MCTL_WE] = 1'b1;
    end
    return mask;
  endfunction

  // bits that a station clears in reset
  localparam logic [ICTL_W-1:0] ISSUE_ENABLES = issue_enable_mask();
  localparam logic [WCTL_W-1:0] WRITE_ENABLES = write_enable_mask();

  // core reset pipeline
  logic rst_core_sync_n;
  logic rst_station_n;
  logic rst_alc_n;
  logic rst_strip_n;
  logic [SLICES-1:0] rst_slice_n;

  // Two cleared stages hold even the shortest rst_n pulse for two clk
  // edges, since a single edge does not stop every pair in flight.
  reset_sync #(
    .CLEARED (2)
  ) u_core_reset (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_sync_n  (rst_core_sync_n)
  );

  // One copy of the station at each site (allocator, mouth of the strip,
  // above each slice). The top's registers at a site use its copy.
  always_ff @(posedge clk) begin
    rst_station_n <= rst_core_sync_n;
    rst_alc_n <= rst_station_n;
    rst_strip_n <= rst_station_n;
    rst_slice_n <= {SLICES{rst_station_n}};
  end

  // register-port reset
  logic rst_reg_sync_n;
  logic rst_reg_station_n;

  reset_sync u_reg_reset (
    .clk         (clk_reg),
    .rst_async_n (rst_reg_n),
    .rst_sync_n  (rst_reg_sync_n)
  );

  always_ff @(posedge clk_reg) begin
    rst_reg_station_n <= rst_reg_sync_n;
  end

  // constant load input register
  logic cl_valid;
  logic [$clog2(CONSTS)-1:0] cl_addr;
  logic [VEC_W-1:0] cl_data;
  logic cl_ready;

  always_ff @(posedge clk) begin
    if (!rst_alc_n) begin
      cl_valid <= 1'b0;
    end else begin
      cl_valid <= cload_valid && cl_ready;
    end
  end

  always_ff @(posedge clk) begin
    cl_addr <= cload_addr;
    cl_data <= cload_data;
  end

  assign cload_ready = cl_ready;

  // register port, clk_reg side
  logic rac_req;
  logic rac_we;
  logic [15:0] rac_addr;
  logic [WORD_W-1:0] rac_wdata;
  logic rac_ack;
  logic [WORD_W-1:0] rac_rdata;

  top_reg_port u_reg_port (
    .clk        (clk_reg),
    .rst_n      (rst_reg_station_n),
    .rst_sync_n (rst_reg_sync_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .rac_req    (rac_req),
    .rac_we     (rac_we),
    .rac_addr   (rac_addr),
    .rac_wdata  (rac_wdata),
    .rac_ack    (rac_ack),
    .rac_rdata  (rac_rdata)
  );

  // allocator
  logic [ICTL_W-1:0] alc_issue;
  logic [VEC_W-1:0] alc_const;
  logic [WCTL_W-1:0] alc_write;
  logic [WORD_W-1:0] debug_merged;

  alc u_alc (
    .clk        (clk),
    .rst_n      (rst_alc_n),
    .seq_valid  (seq_valid),
    .seq_pair   (seq_pair),
    .seq_stall  (seq_stall),
    .cl_valid   (cl_valid),
    .cl_addr    (cl_addr),
    .cl_data    (cl_data),
    .cl_ready   (cl_ready),
    .rac_req    (rac_req),
    .rac_we     (rac_we),
    .rac_addr   (rac_addr),
    .rac_wdata  (rac_wdata),
    .rac_ack    (rac_ack),
    .rac_rdata  (rac_rdata),
    .dbg_rdata  (debug_merged),
    .issue_ctl  (alc_issue),
    .const_data (alc_const),
    .write_ctl  (alc_write),
    .scan_en    (scan_en),
    .scan_in    (scan_in[ALC_SCAN +: ALC_CHAINS]),
    .scan_out   (scan_out[ALC_SCAN +: ALC_CHAINS])
  );

  // station 1, edge 3
  logic [ICTL_W-1:0] issue_station;
  logic [VEC_W-1:0] const_station;
  logic [WCTL_W-1:0] write_station;

  always_ff @(posedge clk) begin
    if (!rst_strip_n) begin
      issue_station <= alc_issue & ~ISSUE_ENABLES;
      write_station <= alc_write & ~WRITE_ENABLES;
    end else begin
      issue_station <= alc_issue;
      write_station <= alc_write;
    end
  end

  always_ff @(posedge clk) begin
    const_station <= alc_const;
  end

  // write control staging, edges 4 to 10
  logic [WCTL_W-1:0] write_stage [WRITE_STAGES];

  always_ff @(posedge clk) begin
    if (!rst_strip_n) begin
      write_stage[0] <= write_station & ~WRITE_ENABLES;
      for (int s = 1; s < WRITE_STAGES; s++) begin
        write_stage[s] <= write_stage[s-1] & ~WRITE_ENABLES;
      end
    end else begin
      write_stage[0] <= write_station;
      for (int s = 1; s < WRITE_STAGES; s++) begin
        write_stage[s] <= write_stage[s-1];
      end
    end
  end

  // slice sites: station 2 (edge 4), write copy (edge 11), debug word (edge 9)
  logic [ICTL_W-1:0] site_issue_next [SLICES];
  logic [ICTL_W-1:0] site_issue [SLICES];
  logic [VEC_W-1:0] site_const [SLICES];
  logic [WCTL_W-1:0] site_write [SLICES];
  logic [WORD_W-1:0] slice_debug [SLICES];
  logic [WORD_W-1:0] site_debug [SLICES];

  // The slices are one database, so the debug enable is narrowed to the
  // addressed slice here.
  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      site_issue_next[k] = issue_station;
      site_issue_next[k][ICTL_DBG_EN] = issue_station[ICTL_DBG_EN] && (issue_station[ICTL_DBG_SLICE +: 2] == 2'(k));
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLICES; k++) begin
      if (!rst_slice_n[k]) begin
        site_issue[k] <= site_issue_next[k] & ~ISSUE_ENABLES;
        site_write[k] <= write_stage[WRITE_STAGES-1] & ~WRITE_ENABLES;
      end else begin
        site_issue[k] <= site_issue_next[k];
        site_write[k] <= write_stage[WRITE_STAGES-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLICES; k++) begin
      site_const[k] <= const_station;
      site_debug[k] <= slice_debug[k];
    end
  end

  // debug word merge, edge 10
  // The words are ORed in a chain from site 3 towards the mouth, one gate at
  // each site, so a single word runs along the strip. The kept links stop
  // synthesis from folding the chain into one wide gate at the mouth.
  (* keep *) logic [WORD_W-1:0] debug_chain [SLICES];

  always_comb begin
    debug_chain[SLICES-1] = site_debug[SLICES-1];
    for (int k = SLICES - 2; k >= 0; k--) begin
      debug_chain[k] = debug_chain[k+1] | site_debug[k];
    end
  end

  always_ff @(posedge clk) begin
    debug_merged <= debug_chain[0];
  end

  // Each slice chain crosses the strip between two flip-flops of clk on its
  // way in and two on its way out: one beside its port at the left edge and
  // one above the slice beside its pin, so that every crossing of the strip
  // has a full cycle in the functional mode too, where the slices' scan pins
  // are still timed. They take no reset and stand on no chain of the top's
  // own.
  localparam int SLICE_SCAN = SLICES * SLICE_CHAINS;
  logic [SLICE_SCAN-1:0] scan_pipe_in_edge;
  logic [SLICE_SCAN-1:0] scan_pipe_in_site;
  logic [SLICE_SCAN-1:0] scan_pipe_out_site;
  logic [SLICE_SCAN-1:0] scan_pipe_out_edge;
  logic [SLICE_SCAN-1:0] slice_scan_out;

  always_ff @(posedge clk) begin
    scan_pipe_in_edge  <= scan_in[SLICE_SCAN-1:0];
    scan_pipe_in_site  <= scan_pipe_in_edge;
    scan_pipe_out_site <= slice_scan_out;
    scan_pipe_out_edge <= scan_pipe_out_site;
  end

  assign scan_out[SLICE_SCAN-1:0] = scan_pipe_out_edge;

  // slices
  slice u_slice0 (
    .clk        (clk),
    .rst_n      (rst_slice_n[0]),
    .issue_ctl  (site_issue[0]),
    .const_data (site_const[0]),
    .write_ctl  (site_write[0]),
    .opnd_valid (opnd_valid_s0),
    .opnd_data  (opnd_data_s0),
    .res_data   (res_data_s0),
    .dbg_rdata  (slice_debug[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_pipe_in_site[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out   (slice_scan_out[0*SLICE_CHAINS +: SLICE_CHAINS])
  );

  slice u_slice1 (
    .clk        (clk),
    .rst_n      (rst_slice_n[1]),
    .issue_ctl  (site_issue[1]),
    .const_data (site_const[1]),
    .write_ctl  (site_write[1]),
    .opnd_valid (opnd_valid_s1),
    .opnd_data  (opnd_data_s1),
    .res_data   (res_data_s1),
    .dbg_rdata  (slice_debug[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_pipe_in_site[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out   (slice_scan_out[1*SLICE_CHAINS +: SLICE_CHAINS])
  );

  slice u_slice2 (
    .clk        (clk),
    .rst_n      (rst_slice_n[2]),
    .issue_ctl  (site_issue[2]),
    .const_data (site_const[2]),
    .write_ctl  (site_write[2]),
    .opnd_valid (opnd_valid_s2),
    .opnd_data  (opnd_data_s2),
    .res_data   (res_data_s2),
    .dbg_rdata  (slice_debug[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_pipe_in_site[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out   (slice_scan_out[2*SLICE_CHAINS +: SLICE_CHAINS])
  );

  slice u_slice3 (
    .clk        (clk),
    .rst_n      (rst_slice_n[3]),
    .issue_ctl  (site_issue[3]),
    .const_data (site_const[3]),
    .write_ctl  (site_write[3]),
    .opnd_valid (opnd_valid_s3),
    .opnd_data  (opnd_data_s3),
    .res_data   (res_data_s3),
    .dbg_rdata  (slice_debug[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_pipe_in_site[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out   (slice_scan_out[3*SLICE_CHAINS +: SLICE_CHAINS])
  );

  // top chains
  assign scan_out[TOP_CHAINS-1:TOP_SCAN] = '0;

endmodule

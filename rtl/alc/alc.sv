module alc
  import kelowna_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  seq_valid,
  input  logic [PAIR_W-1:0]     seq_pair,
  output logic                  seq_stall,

  input  logic                  cl_valid,
  input  logic [7:0]            cl_addr,
  input  logic [127:0]          cl_data,
  output logic                  cl_ready,

  input  logic                  rac_req,
  input  logic                  rac_we,
  input  logic [15:0]           rac_addr,
  input  logic [31:0]           rac_wdata,
  output logic                  rac_ack,
  output logic [31:0]           rac_rdata,
  input  logic [31:0]           dbg_rdata,

  output logic [ICTL_W-1:0]     issue_ctl,
  output logic [127:0]          const_data,
  output logic [WCTL_W-1:0]     write_ctl,

  // scan chains are stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  scan_en,
  input  logic [ALC_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [ALC_CHAINS-1:0] scan_out
);

  logic [GROUPS-1:0][ROW_W-1:0] base_table;

  logic rst_core_n;
  logic load_wait_next;
  logic const_force_next;
  logic const_use_next;
  logic ir_valid_next;
  logic ir_fresh_next;
  logic [5:0] ir_rd_const_next;
  logic [5:0][INDEX_W-1:0] ir_addr_next;
  logic sk_valid_next;
  logic [5:0] sk_rd_const_next;
  logic [5:0][INDEX_W-1:0] sk_addr_next;
  logic [1:0] load_count;
  logic const_use;
  logic [INDEX_W-1:0] const_addr;

  logic ir_valid;
  logic sk_valid;
  logic ir_take_port;
  logic ir_take_skid;
  logic sk_take_port;
  logic pair_done;

  logic cr_enter;
  logic cr_pending;
  logic cr_pending_next;
  logic cr_aged_next;
  logic [INDEX_W-1:0] cr_addr;
  logic cr_grant;
  logic cr_done;
  logic [VEC_W-1:0] ram_rdata;

  logic reg_pending;
  logic reg_aged_next;
  logic [INDEX_W-1:0] reg_reg;
  logic [1:0] reg_comp;
  logic [1:0] reg_slice;
  logic [1:0] reg_pixel;
  logic reg_grant;

  logic [1:0] a_deliver;
  logic [5:0] a_load;
  logic [5:0] a_rd_reg;
  logic [5:0] a_rd_const;
  logic [5:0][INDEX_W-1:0] a_addr;
  logic [SLOTS-1:0][1:0] a_comp;
  logic [SLOTS-1:0] a_neg;
  logic [SLOTS-1:0] a_abs;
  logic a_dbg;
  logic [INDEX_W-1:0] a_dbg_reg;
  logic [1:0] a_dbg_comp;
  logic [1:0] a_dbg_slice;
  logic [1:0] a_dbg_pixel;

  logic [2:1][5:0] a_vec_hit;
  logic [2:1][5:0] a_sca_hit;
  logic [2:1] a_dbg_vec_hit;
  logic [2:1] a_dbg_sca_hit;

  logic [PHASE_W-1:0] e_tag;
  logic e_vwe;
  logic [INDEX_W-1:0] e_vreg;
  logic [3:0] e_vmask;
  logic [3:0][1:0] e_vvalue;
  logic e_swe;
  logic [INDEX_W-1:0] e_sreg;
  logic [1:0] e_scomp;
  logic [2:1][3:0] f_vmask;
  logic [2:1][3:0][1:0] f_vvalue;
  logic [2:1][1:0] f_scomp;

  assign scan_out = '0;

  // The pair, load and register-port inputs each pass one more register
  // before the issue logic, so the issue logic leaves reset a clock later
  // too. Only the stall and the load ready, taken from the next clock's
  // state, keep the reset at the port.
  always_ff @(posedge clk) begin
    rst_core_n <= rst_n;
  end

  alc_issue u_issue (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .rst_port_n   (rst_n),
    .seq_valid    (seq_valid),
    .seq_pair     (seq_pair),
    .seq_stall    (seq_stall),
    .base_table   (base_table),
    .load_wait_next (load_wait_next),
    .const_force_next (const_force_next),
    .reg_pending  (reg_pending),
    .reg_aged_next (reg_aged_next),
    .reg_reg      (reg_reg),
    .reg_comp     (reg_comp),
    .reg_slice    (reg_slice),
    .reg_pixel    (reg_pixel),
    .reg_grant    (reg_grant),
    .const_use    (const_use),
    .const_addr   (const_addr),
    .ir_valid     (ir_valid),
    .sk_valid     (sk_valid),
    .ir_take_port (ir_take_port),
    .ir_take_skid (ir_take_skid),
    .sk_take_port (sk_take_port),
    .pair_done    (pair_done),
    .const_use_next (const_use_next),
    .ir_valid_next (ir_valid_next),
    .ir_fresh_next (ir_fresh_next),
    .ir_rd_const_next (ir_rd_const_next),
    .ir_addr_next (ir_addr_next),
    .sk_valid_next (sk_valid_next),
    .sk_rd_const_next (sk_rd_const_next),
    .sk_addr_next (sk_addr_next),
    .a_deliver    (a_deliver),
    .a_load       (a_load),
    .a_rd_reg     (a_rd_reg),
    .a_rd_const   (a_rd_const),
    .a_addr       (a_addr),
    .a_comp       (a_comp),
    .a_neg        (a_neg),
    .a_abs        (a_abs),
    .a_dbg        (a_dbg),
    .a_dbg_reg    (a_dbg_reg),
    .a_dbg_comp   (a_dbg_comp),
    .a_dbg_slice  (a_dbg_slice),
    .a_dbg_pixel  (a_dbg_pixel),
    .a_vec_hit    (a_vec_hit),
    .a_sca_hit    (a_sca_hit),
    .a_dbg_vec_hit (a_dbg_vec_hit),
    .a_dbg_sca_hit (a_dbg_sca_hit),
    .e_tag        (e_tag),
    .e_vwe        (e_vwe),
    .e_vreg       (e_vreg),
    .e_vmask      (e_vmask),
    .e_vvalue     (e_vvalue),
    .e_swe        (e_swe),
    .e_sreg       (e_sreg),
    .e_scomp      (e_scomp),
    .f_vmask      (f_vmask),
    .f_vvalue     (f_vvalue),
    .f_scomp      (f_scomp)
  );

  alc_output u_output (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .a_deliver    (a_deliver),
    .a_load       (a_load),
    .a_rd_reg     (a_rd_reg),
    .a_rd_const   (a_rd_const),
    .a_addr       (a_addr),
    .a_comp       (a_comp),
    .a_neg        (a_neg),
    .a_abs        (a_abs),
    .a_dbg        (a_dbg),
    .a_dbg_reg    (a_dbg_reg),
    .a_dbg_comp   (a_dbg_comp),
    .a_dbg_slice  (a_dbg_slice),
    .a_dbg_pixel  (a_dbg_pixel),
    .a_vec_hit    (a_vec_hit),
    .a_sca_hit    (a_sca_hit),
    .a_dbg_vec_hit (a_dbg_vec_hit),
    .a_dbg_sca_hit (a_dbg_sca_hit),
    .e_tag        (e_tag),
    .e_vwe        (e_vwe),
    .e_vreg       (e_vreg),
    .e_vmask      (e_vmask),
    .e_vvalue     (e_vvalue),
    .e_swe        (e_swe),
    .e_sreg       (e_sreg),
    .e_scomp      (e_scomp),
    .f_vmask      (f_vmask),
    .f_vvalue     (f_vvalue),
    .f_scomp      (f_scomp),
    .issue_ctl    (issue_ctl),
    .write_ctl    (write_ctl)
  );

  alc_const u_const (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .rst_port_n   (rst_n),
    .cl_valid     (cl_valid),
    .cl_addr      (cl_addr),
    .cl_data      (cl_data),
    .cl_ready     (cl_ready),
    .const_use    (const_use),
    .const_addr   (const_addr),
    .ir_take_port (ir_take_port),
    .ir_take_skid (ir_take_skid),
    .sk_take_port (sk_take_port),
    .const_use_next (const_use_next),
    .ir_valid_next (ir_valid_next),
    .ir_fresh_next (ir_fresh_next),
    .ir_rd_const_next (ir_rd_const_next),
    .ir_addr_next (ir_addr_next),
    .sk_valid_next (sk_valid_next),
    .sk_rd_const_next (sk_rd_const_next),
    .sk_addr_next (sk_addr_next),
    .load_wait_next (load_wait_next),
    .const_force_next (const_force_next),
    .load_count   (load_count),
    .cr_enter     (cr_enter),
    .cr_pending   (cr_pending),
    .cr_pending_next (cr_pending_next),
    .cr_aged_next (cr_aged_next),
    .cr_addr      (cr_addr),
    .cr_grant     (cr_grant),
    .cr_done      (cr_done),
    .ram_rdata    (ram_rdata),
    .const_data   (const_data)
  );

  alc_regport u_regport (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .rac_req      (rac_req),
    .rac_we       (rac_we),
    .rac_addr     (rac_addr),
    .rac_wdata    (rac_wdata),
    .rac_ack      (rac_ack),
    .rac_rdata    (rac_rdata),
    .dbg_rdata    (dbg_rdata),
    .ir_valid     (ir_valid),
    .sk_valid     (sk_valid),
    .load_count   (load_count),
    .pair_done    (pair_done),
    .base_table   (base_table),
    .cr_enter     (cr_enter),
    .cr_pending   (cr_pending),
    .cr_pending_next (cr_pending_next),
    .cr_aged_next (cr_aged_next),
    .cr_addr      (cr_addr),
    .cr_grant     (cr_grant),
    .cr_done      (cr_done),
    .ram_rdata    (ram_rdata),
    .reg_pending  (reg_pending),
    .reg_aged_next (reg_aged_next),
    .reg_reg      (reg_reg),
    .reg_comp     (reg_comp),
    .reg_slice    (reg_slice),
    .reg_pixel    (reg_pixel),
    .reg_grant    (reg_grant)
  );

endmodule

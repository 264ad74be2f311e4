module alc_output
  import kelowna_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [1:0]                  a_deliver,
  input  logic [5:0]                  a_load,
  input  logic [5:0]                  a_rd_reg,
  input  logic [5:0]                  a_rd_const,
  input  logic [5:0][INDEX_W-1:0]     a_addr,
  input  logic [SLOTS-1:0][1:0]       a_comp,
  input  logic [SLOTS-1:0]            a_neg,
  input  logic [SLOTS-1:0]            a_abs,
  input  logic                        a_dbg,
  input  logic [INDEX_W-1:0]          a_dbg_reg,
  input  logic [1:0]                  a_dbg_comp,
  input  logic [1:0]                  a_dbg_slice,
  input  logic [1:0]                  a_dbg_pixel,
  input  logic [2:1][5:0]             a_vec_hit,
  input  logic [2:1][5:0]             a_sca_hit,
  input  logic [2:1]                  a_dbg_vec_hit,
  input  logic [2:1]                  a_dbg_sca_hit,

  input  logic [PHASE_W-1:0]          e_tag,
  input  logic                        e_vwe,
  input  logic [INDEX_W-1:0]          e_vreg,
  input  logic [3:0]                  e_vmask,
  input  logic [3:0][1:0]             e_vvalue,
  input  logic                        e_swe,
  input  logic [INDEX_W-1:0]          e_sreg,
  input  logic [1:0]                  e_scomp,
  input  logic [2:1][3:0]             f_vmask,
  input  logic [2:1][3:0][1:0]        f_vvalue,
  input  logic [2:1][1:0]             f_scomp,

  output logic [ICTL_W-1:0]           issue_ctl,
  output logic [WCTL_W-1:0]           write_ctl
);

  localparam int SOURCES = 6;
  localparam logic [1:0] VALUE_S = 2'd3;

  logic [ICTL_W-1:0] ictl;
  logic [WCTL_W-1:0] wctl;

  // result value of a forwarding record for one component
  function automatic logic [2:0] forward(input logic vmatch_in, input logic smatch_in,
                                         input logic [3:0] vmask, input logic [3:0][1:0] vvalue,
                                         input logic [1:0] scomp, input logic [1:0] c);
    logic s_hit;
    logic v_hit;
    s_hit = smatch_in & (scomp == c);
    v_hit = vmatch_in & vmask[c];
    forward = {s_hit | v_hit, s_hit ? VALUE_S : vvalue[c]};
  endfunction

  function automatic logic [SEL_W-1:0] select(input logic rd_reg, input logic rd_const, input logic odd,
                                              input logic [1:0] c, input logic [2:0] fwd1,
                                              input logic [2:0] fwd2);
    if (rd_const) begin
      select = SEL_W'(SEL_CONST) + {3'd0, c};
    end else if (!rd_reg) begin
      select = SEL_W'(SEL_ZERO);
    end else if (fwd1[2]) begin
      select = SEL_W'(SEL_FWD1) + {3'd0, fwd1[1:0]};
    end else if (fwd2[2]) begin
      select = SEL_W'(SEL_FWD2) + {3'd0, fwd2[1:0]};
    end else if (odd) begin
      select = SEL_W'(SEL_ODD) + {3'd0, c};
    end else begin
      select = SEL_W'(SEL_EVEN) + {3'd0, c};
    end
  endfunction

  // issue control
  always_comb begin
    ictl = '0;
    ictl[ICTL_DELIVER +: 2] = a_deliver;
    ictl[ICTL_PHASE +: PHASE_W] = e_tag;

    for (int i = 0; i < SOURCES; i++) begin
      if (a_load[i] && a_rd_reg[i] && !a_addr[i][0]) begin
        ictl[ICTL_REN_EVEN] = 1'b1;
        ictl[ICTL_ROW_EVEN +: ROW_W] = ictl[ICTL_ROW_EVEN +: ROW_W] | a_addr[i][INDEX_W-1:1];
      end
      if (a_load[i] && a_rd_reg[i] && a_addr[i][0]) begin
        ictl[ICTL_REN_ODD] = 1'b1;
        ictl[ICTL_ROW_ODD +: ROW_W] = ictl[ICTL_ROW_ODD +: ROW_W] | a_addr[i][INDEX_W-1:1];
      end
    end

    for (int j = 0; j < SLOTS; j++) begin
      int i;
      i = (j < 9) ? j / 3 : j - 6;
      ictl[ICTL_SLOT + j * SLOT_CTL_W + SLOT_LOAD] = a_load[i];
      ictl[ICTL_SLOT + j * SLOT_CTL_W + SLOT_SEL +: SEL_W] =
        select(a_rd_reg[i], a_rd_const[i], a_addr[i][0], a_comp[j],
               forward(a_vec_hit[1][i], a_sca_hit[1][i], f_vmask[1], f_vvalue[1], f_scomp[1], a_comp[j]),
               forward(a_vec_hit[2][i], a_sca_hit[2][i], f_vmask[2], f_vvalue[2], f_scomp[2], a_comp[j]));
      ictl[ICTL_SLOT + j * SLOT_CTL_W + SLOT_NEG] = a_neg[j];
      ictl[ICTL_SLOT + j * SLOT_CTL_W + SLOT_ABS] = a_abs[j];
    end

    // debug read on the bank port that the pair leaves free
    if (a_dbg) begin
      if (a_dbg_reg[0]) begin
        ictl[ICTL_REN_ODD] = 1'b1;
        ictl[ICTL_ROW_ODD +: ROW_W] = a_dbg_reg[INDEX_W-1:1];
      end else begin
        ictl[ICTL_REN_EVEN] = 1'b1;
        ictl[ICTL_ROW_EVEN +: ROW_W] = a_dbg_reg[INDEX_W-1:1];
      end
      ictl[ICTL_DBG_EN] = 1'b1;
      ictl[ICTL_DBG_SLICE +: 2] = a_dbg_slice;
      ictl[ICTL_DBG_PIXEL +: 2] = a_dbg_pixel;
      ictl[ICTL_DBG_SEL +: SEL_W] =
        select(1'b1, 1'b0, a_dbg_reg[0], a_dbg_comp,
               forward(a_dbg_vec_hit[1], a_dbg_sca_hit[1], f_vmask[1], f_vvalue[1], f_scomp[1], a_dbg_comp),
               forward(a_dbg_vec_hit[2], a_dbg_sca_hit[2], f_vmask[2], f_vvalue[2], f_scomp[2], a_dbg_comp));
    end
  end

  // write control, macro 2b+h holds bank b and components 2h, 2h+1
  always_comb begin
    wctl = '0;
    wctl[WCTL_PHASE +: PHASE_W] = e_tag;
    for (int m = 0; m < MACROS; m++) begin
      logic v_hit;
      logic s_hit;
      int base;
      base = WCTL_MACRO + m * MACRO_CTL_W;
      v_hit = e_vwe && (e_vreg[0] == m[1]) && |e_vmask[2 * m[0] +: 2];
      s_hit = e_swe && (e_sreg[0] == m[1]) && (e_scomp[1] == m[0]);
      wctl[base + MCTL_WE] = v_hit | s_hit;
      wctl[base + MCTL_ROW +: ROW_W] = s_hit ? e_sreg[INDEX_W-1:1] : e_vreg[INDEX_W-1:1];
      for (int k = 0; k < 2; k++) begin
        logic s_comp;
        s_comp = s_hit && (e_scomp[0] == k[0]);
        wctl[base + MCTL_MASK + k] = (v_hit & e_vmask[2 * m[0] + k]) | s_comp;
        wctl[base + MCTL_DSEL + 2 * k +: 2] = s_comp ? VALUE_S : e_vvalue[2 * m[0] + k];
      end
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_ctl <= '0;
      write_ctl <= '0;
    end else begin
      issue_ctl <= ictl;
      write_ctl <= wctl;
    end
  end

endmodule

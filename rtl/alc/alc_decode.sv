module alc_decode
  import kelowna_pkg::*;
(
  input  logic [PAIR_W-1:0]            pair,
  input  logic [GROUPS-1:0][ROW_W-1:0] base_table,
  output logic [5:0]                   rd_reg,
  output logic [5:0]                   rd_const,
  output logic [5:0][INDEX_W-1:0]      addr,
  output logic [5:0][3:0]              rmask,
  output logic [5:0][5:0]              read_cycle,
  output logic [SLOTS-1:0][1:0]        comp,
  output logic [SLOTS-1:0]             neg,
  output logic [SLOTS-1:0]             absolute,
  output logic [6:0]                   last,
  output logic [6:0]                   deliver_vec,
  output logic [6:0]                   deliver_sca,
  output logic                         vec_we,
  output logic [INDEX_W-1:0]           vec_reg,
  output logic [3:0]                   vec_mask,
  output logic [3:0][1:0]              vec_value,
  output logic                         sca_we,
  output logic [INDEX_W-1:0]           sca_reg,
  output logic [1:0]                   sca_comp
);

  localparam int SOURCES = 6;

  logic [ROW_W-1:0] base_row;
  logic vec_en;
  logic sca_en;
  logic [SOURCES-1:0] used;
  logic [SOURCES-1:0] is_const;
  logic [SOURCES-1:0] reads;
  logic [SOURCES-1:0][INDEX_W-1:0] index;
  logic [SOURCES-1:0][1:0] kind;
  logic [SOURCES-1:0][SOURCES-1:0] same;
  logic [SOURCES-1:0] first;
  logic [SOURCES-1:0][2:0] count;
  logic [SOURCES-1:0][2:0] rank;
  logic [6:0] busy;
  logic [5:0] last_read;
  logic [3:0] mask_field;
  logic [INDEX_W-1:0] vec_index;
  logic [INDEX_W-1:0] sca_index;
  logic sca_half_written;
  logic conflict;

  assign base_row = base_table[pair[PAIR_GROUP +: GROUP_W]];
  assign vec_en = pair[PAIR_VEC_EN];
  assign sca_en = pair[PAIR_SCA_EN];

  // source fields
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      used[i] = pair[PAIR_VSRC + i * VSRC_W + SRC_USED];
      is_const[i] = pair[PAIR_VSRC + i * VSRC_W + SRC_CONST];
      index[i] = pair[PAIR_VSRC + i * VSRC_W + SRC_INDEX +: INDEX_W];
      reads[i] = used[i] & vec_en;
      used[3 + i] = pair[PAIR_SSRC + i * SSRC_W + SRC_USED];
      is_const[3 + i] = pair[PAIR_SSRC + i * SSRC_W + SRC_CONST];
      index[3 + i] = pair[PAIR_SSRC + i * SSRC_W + SRC_INDEX +: INDEX_W];
      reads[3 + i] = used[3 + i] & sca_en;
    end
  end

  // slot fields, modifiers only on sources that are read
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      for (int k = 0; k < 3; k++) begin
        comp[3 * i + k] = pair[PAIR_VSRC + i * VSRC_W + SRC_SWIZZLE + 2 * k +: 2];
        neg[3 * i + k] = pair[PAIR_VSRC + i * VSRC_W + VSRC_NEG] & reads[i];
        absolute[3 * i + k] = pair[PAIR_VSRC + i * VSRC_W + VSRC_ABS] & reads[i];
      end
      comp[9 + i] = pair[PAIR_SSRC + i * SSRC_W + SRC_SWIZZLE +: 2];
      neg[9 + i] = pair[PAIR_SSRC + i * SSRC_W + SSRC_NEG] & reads[3 + i];
      absolute[9 + i] = pair[PAIR_SSRC + i * SSRC_W + SSRC_ABS] & reads[3 + i];
    end
  end

  // physical registers and read components
  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      rd_reg[i] = reads[i] & ~is_const[i];
      rd_const[i] = reads[i] & is_const[i];
      if (is_const[i]) begin
        addr[i] = index[i];
      end else begin
        addr[i] = {index[i][INDEX_W-1:1] + base_row, index[i][0]};
      end
      kind[i] = {is_const[i], index[i][0] & ~is_const[i]};
    end
    for (int i = 0; i < 3; i++) begin
      rmask[i] = '0;
      for (int k = 0; k < 3; k++) begin
        rmask[i][comp[3 * i + k]] = rd_reg[i];
      end
      rmask[3 + i] = '0;
      rmask[3 + i][comp[9 + i]] = rd_reg[3 + i];
    end
  end

  // distinct reads in source order
  // All sources of a pair share one even base, so equal indexes are equal
  // registers and index bit 0 is the bank. The compares and counts therefore
  // use the raw indexes and run beside the base add.
  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      for (int j = 0; j < SOURCES; j++) begin
        same[i][j] = (j < i) && reads[i] && reads[j] && (is_const[i] == is_const[j]) && (index[i] == index[j]);
      end
      first[i] = reads[i] & ~|same[i];
    end
    for (int i = 0; i < SOURCES; i++) begin
      count[i] = '0;
      for (int j = 0; j < i; j++) begin
        count[i] = count[i] + {2'b00, first[j] && (kind[j] == kind[i])};
      end
    end
    for (int i = 0; i < SOURCES; i++) begin
      rank[i] = first[i] ? count[i] : 3'd0;
      for (int j = 0; j < i; j++) begin
        if (same[i][j] && first[j]) begin
          rank[i] = rank[i] | count[j];
        end
      end
      read_cycle[i] = reads[i] ? (6'd1 << rank[i]) : 6'd1;
    end
  end

  // read cycles and delivery
  always_comb begin
    busy = '0;
    for (int n = 0; n < 6; n++) begin
      for (int i = 0; i < SOURCES; i++) begin
        busy[n] = busy[n] | (reads[i] & read_cycle[i][n]);
      end
    end
    for (int n = 0; n < 6; n++) begin
      last_read[n] = ((n == 0) || busy[n]) && !busy[n + 1];
    end
  end

  // destinations
  assign mask_field = pair[PAIR_VDST_MASK +: 4];
  assign vec_index = pair[PAIR_VDST_REG +: INDEX_W];
  assign sca_index = pair[PAIR_SDST_REG +: INDEX_W];
  assign vec_mask = (mask_field == 4'b1111) ? 4'b0111 : mask_field;
  assign vec_we = vec_en & |mask_field;
  assign vec_reg = {vec_index[INDEX_W-1:1] + base_row, vec_index[0]};
  assign sca_we = sca_en & pair[PAIR_SDST_EN];
  assign sca_comp = pair[PAIR_SDST_COMP +: 2];
  assign sca_reg = {sca_index[INDEX_W-1:1] + base_row, sca_index[0]};

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      vec_value[c] = '0;
      for (int b = 0; b < c; b++) begin
        vec_value[c] = vec_value[c] + {1'b0, vec_mask[b]};
      end
    end
  end

  // write-port conflict on one memory of a bank at two rows
  assign sca_half_written = sca_comp[1] ? |vec_mask[3:2] : |vec_mask[1:0];
  assign conflict = vec_we & sca_we & (vec_index[0] == sca_index[0])
                  & (vec_index[INDEX_W-1:1] != sca_index[INDEX_W-1:1]) & sca_half_written;

  assign last = conflict ? {last_read, 1'b0} : {1'b0, last_read};
  assign deliver_vec = vec_en ? {1'b0, last_read} : 7'd0;
  assign deliver_sca = sca_en ? last : 7'd0;

endmodule

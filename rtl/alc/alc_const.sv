module alc_const
  import kelowna_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        rst_port_n,

  input  logic                        cl_valid,
  input  logic [INDEX_W-1:0]          cl_addr,
  input  logic [VEC_W-1:0]            cl_data,
  output logic                        cl_ready,

  input  logic                        const_use,
  input  logic [INDEX_W-1:0]          const_addr,

  input  logic                        ir_take_port,
  input  logic                        ir_take_skid,
  input  logic                        sk_take_port,
  input  logic                        const_use_next,
  input  logic                        ir_valid_next,
  input  logic                        ir_fresh_next,
  input  logic [5:0]                  ir_rd_const_next,
  input  logic [5:0][INDEX_W-1:0]     ir_addr_next,
  input  logic                        sk_valid_next,
  input  logic [5:0]                  sk_rd_const_next,
  input  logic [5:0][INDEX_W-1:0]     sk_addr_next,
  output logic                        load_wait_next,
  output logic                        const_force_next,
  output logic [1:0]                  load_count,

  input  logic                        cr_enter,
  input  logic                        cr_pending,
  input  logic                        cr_pending_next,
  input  logic                        cr_aged_next,
  input  logic [INDEX_W-1:0]          cr_addr,
  output logic                        cr_grant,
  output logic                        cr_done,
  output logic [VEC_W-1:0]            ram_rdata,

  output logic [VEC_W-1:0]            const_data
);

  localparam int SOURCES = 6;
  localparam int AGE_W = $clog2(FORCE_WAIT + 1);

  // load buffer, two entries in a ring
  logic [1:0] lb_valid;
  logic [1:0][INDEX_W-1:0] lb_addr;
  logic [1:0][VEC_W-1:0] lb_data;
  logic [1:0] lb_old_ir;
  logic [1:0] lb_old_sk;
  logic [1:0][AGE_W-1:0] lb_age;
  logic rd_ptr;
  logic wr_ptr;

  logic cl_valid_q;

  logic [1:0] lb_valid_next;
  logic [1:0][INDEX_W-1:0] lb_addr_next;
  logic [1:0][VEC_W-1:0] lb_data_next;
  logic [1:0] lb_old_ir_next;
  logic [1:0] lb_old_sk_next;
  logic [1:0][AGE_W-1:0] lb_age_next;
  logic rd_ptr_next;
  logic wr_ptr_next;
  logic [1:0] cr_ahead_next;
  logic [1:0] ir_hit_next;
  logic [1:0] sk_hit_next;
  logic [1:0] held_next;
  logic cr_first_next;
  logic head_ok_next;
  logic pop_next;
  logic [1:0] load_count_next;
  logic [1:0] count_ahead;

  logic ready_next;
  logic push;
  logic pop;
  logic [1:0] count_next;
  logic [1:0] cr_ahead;
  logic cr_first;
  logic ram_ce;
  logic ram_we;
  logic [INDEX_W-1:0] ram_addr;
  logic pair_read;

  // constant port, the pair first and then the oldest request not held back
  assign cr_first = cr_pending & (cr_ahead == 2'd0);
  assign cr_grant = rst_n & ~const_use & cr_first;
  assign ram_ce = const_use | cr_grant | pop;
  assign ram_we = pop;
  assign ram_addr = const_use ? const_addr : (cr_first ? cr_addr : lb_addr[rd_ptr]);

  const_ram u_const_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (lb_data[rd_ptr]),
    .rdata (ram_rdata)
  );

  // load input register, valid bit only
  // The address and data go straight into the buffer entry that the load
  // will take at the next edge. That entry is empty, or is written to the
  // memory in this clock, and nothing reads an empty entry's fields.
  always_ff @(posedge clk) begin
    cl_valid_q <= cl_valid;
  end

  assign push = cl_valid_q;
  assign load_count = {1'b0, lb_valid[0]} + {1'b0, lb_valid[1]};
  assign count_next = load_count + {1'b0, push} - {1'b0, pop};

  assign wr_ptr_next = rst_n ? (wr_ptr ^ push) : 1'b0;

  always_comb begin
    lb_valid_next = lb_valid;
    lb_addr_next = lb_addr;
    lb_data_next = lb_data;
    lb_old_ir_next = lb_old_ir;
    lb_old_sk_next = lb_old_sk;
    lb_age_next = lb_age;
    for (int e = 0; e < 2; e++) begin
      if (cl_valid && (wr_ptr_next == e[0])) begin
        lb_addr_next[e] = cl_addr;
        lb_data_next[e] = cl_data;
      end
      if (push && (wr_ptr == e[0])) begin
        lb_valid_next[e] = 1'b1;
        lb_old_ir_next[e] = ir_take_port;
        lb_old_sk_next[e] = sk_take_port;
        lb_age_next[e] = '0;
      end else begin
        if (pop && (rd_ptr == e[0])) begin
          lb_valid_next[e] = 1'b0;
        end
        if (ir_take_port) begin
          lb_old_ir_next[e] = 1'b1;
        end else if (ir_take_skid) begin
          lb_old_ir_next[e] = lb_old_sk[e];
        end
        if (sk_take_port) begin
          lb_old_sk_next[e] = 1'b1;
        end
        if (lb_age[e] != AGE_W'(FORCE_WAIT)) begin
          lb_age_next[e] = lb_age[e] + 1'b1;
        end
      end
    end
    rd_ptr_next = rd_ptr ^ pop;
    if (!rst_n) begin
      lb_valid_next = '0;
      lb_addr_next = '0;
      lb_data_next = '0;
      lb_old_ir_next = '0;
      lb_old_sk_next = '0;
      lb_age_next = '0;
      rd_ptr_next = 1'b0;
    end
  end

  // loads ahead of a register-port constant read
  always_comb begin
    cr_ahead_next = cr_ahead;
    if (cr_enter) begin
      cr_ahead_next = count_next;
    end else if (pop && (cr_ahead != 2'd0)) begin
      cr_ahead_next = cr_ahead - 1'b1;
    end
    if (!rst_n) begin
      cr_ahead_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    lb_valid <= lb_valid_next;
    lb_addr <= lb_addr_next;
    lb_data <= lb_data_next;
    lb_old_ir <= lb_old_ir_next;
    lb_old_sk <= lb_old_sk_next;
    lb_age <= lb_age_next;
    rd_ptr <= rd_ptr_next;
    wr_ptr <= wr_ptr_next;
    cr_ahead <= cr_ahead_next;
    pop <= pop_next;
  end

  // decisions of the next clock
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      ir_hit_next[e] = 1'b0;
      sk_hit_next[e] = 1'b0;
      for (int i = 0; i < SOURCES; i++) begin
        ir_hit_next[e] = ir_hit_next[e] | (ir_rd_const_next[i] & (ir_addr_next[i] == lb_addr_next[e]));
        sk_hit_next[e] = sk_hit_next[e] | (sk_rd_const_next[i] & (sk_addr_next[i] == lb_addr_next[e]));
      end
      held_next[e] = (ir_valid_next & ir_fresh_next & ~lb_old_ir_next[e] & ir_hit_next[e])
                   | (sk_valid_next & ~lb_old_sk_next[e] & sk_hit_next[e]);
    end
  end

  assign load_wait_next = |(lb_valid_next & lb_old_ir_next & ir_hit_next);
  assign cr_first_next = cr_pending_next & (cr_ahead_next == 2'd0);
  assign head_ok_next = lb_valid_next[rd_ptr_next] & ~held_next[rd_ptr_next];
  assign const_force_next = cr_first_next ? cr_aged_next
                          : (head_ok_next & (lb_age_next[rd_ptr_next] == AGE_W'(FORCE_WAIT)));
  assign pop_next = rst_port_n & ~const_use_next & ~cr_first_next & head_ok_next;

  // ready leaves room for the load already on its way from the port
  // It counts the next clock's buffer, since the load input register adds a
  // clock between the port and the buffer.
  assign load_count_next = {1'b0, lb_valid_next[0]} + {1'b0, lb_valid_next[1]};
  assign count_ahead = load_count_next + {1'b0, cl_valid} - {1'b0, pop_next};
  assign ready_next = ({1'b0, count_ahead} + {2'b00, cl_ready}) <= 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      cl_ready <= 1'b0;
    end else begin
      cl_ready <= ready_next;
    end
  end

  // constant data, and read data for the register port one clock after its read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_read <= 1'b0;
      cr_done <= 1'b0;
      const_data <= '0;
    end else begin
      pair_read <= const_use;
      cr_done <= cr_grant;
      if (pair_read) begin
        const_data <= ram_rdata;
      end
    end
  end

endmodule

module alc(clk, rst_n, seq_stall);
  input clk;
  input rst_n;
  output seq_stall;
endmodule

module kelowna(clk, rst_n, seq_stall, rst_strip_n, rst_slice_n);
  input clk;
  input rst_n;
  output seq_stall;
  output rst_strip_n;
  output [3:0] rst_slice_n;
  wire one;
  wire meta_qn;
  wire meta;
  wire core_sync_qn;
  wire rst_core_sync_n;
  wire station_qn;
  wire rst_station_n;
  wire alc_qn;
  wire rst_alc_n;
  wire strip_qn;
  wire [3:0] slice_qn;

  TIEHIx1_ASAP7_75t_R tie_one (
    .H(one)
  );
  DFFASRHQNx1_ASAP7_75t_R \u_core_reset.meta_reg  (
    .QN(meta_qn),
    .CLK(clk),
    .D(one),
    .RESETN(rst_n),
    .SETN(one)
  );
  INVx1_ASAP7_75t_R meta_inv (
    .A(meta_qn),
    .Y(meta)
  );
  DFFASRHQNx1_ASAP7_75t_R \u_core_reset.rst_sync_n_reg  (
    .QN(core_sync_qn),
    .CLK(clk),
    .D(meta),
    .RESETN(rst_n),
    .SETN(one)
  );
  INVx1_ASAP7_75t_R core_sync_inv (
    .A(core_sync_qn),
    .Y(rst_core_sync_n)
  );

  DFFHQNx1_ASAP7_75t_R rst_station_n_reg (
    .QN(station_qn),
    .CLK(clk),
    .D(rst_core_sync_n)
  );
  INVx1_ASAP7_75t_R station_inv (
    .A(station_qn),
    .Y(rst_station_n)
  );

  DFFHQNx1_ASAP7_75t_R rst_alc_n_reg (
    .QN(alc_qn),
    .CLK(clk),
    .D(rst_station_n)
  );
  INVx1_ASAP7_75t_R alc_inv (
    .A(alc_qn),
    .Y(rst_alc_n)
  );
  DFFHQNx1_ASAP7_75t_R rst_strip_n_reg (
    .QN(strip_qn),
    .CLK(clk),
    .D(rst_station_n)
  );
  INVx1_ASAP7_75t_R strip_inv (
    .A(strip_qn),
    .Y(rst_strip_n)
  );
  DFFHQNx1_ASAP7_75t_R \rst_slice_n_reg[0]  (
    .QN(slice_qn[0]),
    .CLK(clk),
    .D(rst_station_n)
  );
  DFFHQNx1_ASAP7_75t_R \rst_slice_n_reg[1]  (
    .QN(slice_qn[1]),
    .CLK(clk),
    .D(rst_station_n)
  );
  DFFHQNx1_ASAP7_75t_R \rst_slice_n_reg[2]  (
    .QN(slice_qn[2]),
    .CLK(clk),
    .D(rst_station_n)
  );
  DFFHQNx1_ASAP7_75t_R \rst_slice_n_reg[3]  (
    .QN(slice_qn[3]),
    .CLK(clk),
    .D(rst_station_n)
  );
  INVx1_ASAP7_75t_R slice_inv_0 (
    .A(slice_qn[0]),
    .Y(rst_slice_n[0])
  );
  INVx1_ASAP7_75t_R slice_inv_1 (
    .A(slice_qn[1]),
    .Y(rst_slice_n[1])
  );
  INVx1_ASAP7_75t_R slice_inv_2 (
    .A(slice_qn[2]),
    .Y(rst_slice_n[2])
  );
  INVx1_ASAP7_75t_R slice_inv_3 (
    .A(slice_qn[3]),
    .Y(rst_slice_n[3])
  );

  alc u_alc (
    .clk(clk),
    .rst_n(rst_alc_n),
    .seq_stall(seq_stall)
  );
endmodule

module slice_pixel
  import kelowna_pkg::*;
(
  input  logic                    clk,
  input  logic                    read_even,
  input  logic                    read_odd,
  input  logic [ROW_W-1:0]        row_even,
  input  logic [ROW_W-1:0]        row_odd,
  input  logic [MACROS-1:0]       write_enable,
  input  logic [MACROS*ROW_W-1:0] write_row,
  input  logic [MACROS*2-1:0]     write_mask,
  input  logic [MACROS*4-1:0]     write_select,
  input  logic [LANE_RES_W-1:0]   result,
  output logic [VEC_W-1:0]        data_even,
  output logic [VEC_W-1:0]        data_odd
);

  logic [MACROS-1:0]   read_enable;
  logic [ROW_W-1:0]    read_row [MACROS];
  logic [2*WORD_W-1:0] read_data [MACROS];

  // macros 0 and 1 are the even bank, 2 and 3 the odd bank
  assign read_enable = {read_odd, read_odd, read_even, read_even};
  assign read_row[0] = row_even;
  assign read_row[1] = row_even;
  assign read_row[2] = row_odd;
  assign read_row[3] = row_odd;

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic [2*WORD_W-1:0] wdata;
    logic [2*WORD_W-1:0] wmask;

    for (genvar k = 0; k < 2; k++) begin : g_component
      assign wdata[WORD_W*k +: WORD_W] = result[WORD_W*write_select[4*m+2*k +: 2] +: WORD_W];
      assign wmask[WORD_W*k +: WORD_W] = {WORD_W{write_mask[2*m+k]}};
    end

    regfile_ram u_ram (
      .clk   (clk),
      .ren   (read_enable[m]),
      .raddr (read_row[m]),
      .rdata (read_data[m]),
      .wen   (write_enable[m]),
      .waddr (write_row[ROW_W*m +: ROW_W]),
      .wmask (wmask),
      .wdata (wdata)
    );
  end

  assign data_even = {read_data[1], read_data[0]};
  assign data_odd = {read_data[3], read_data[2]};

endmodule

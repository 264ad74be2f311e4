module alc
  import kelowna_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            rac_req,
  output logic            seq_stall
);
endmodule

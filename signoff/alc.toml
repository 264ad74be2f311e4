include = "signoff/alc.limits.toml"
design = "designs/alc.json"

[files]
synth = "build/synth/alc/synth.v"
def = "build/pnr/alc/final.def"
gds = "build/pnr/alc/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/alc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/alc_shift.sdc"]

# port budgets, version 4 (Partition port budgets)
[[timing.port]]
name = ["seq_*"]
modes = ["func"]
input_ns = [0.030, 0.600]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["cl_*"]
modes = ["func"]
input_ns = [0.030, 0.292]
output_ns = [0.0, 0.535]

[[timing.port]]
name = ["rst_n", "dbg_rdata*"]
modes = ["func"]
input_ns = [0.0, 0.292]

[[timing.port]]
name = ["issue_ctl*", "const_data*", "write_ctl*"]
modes = ["func"]
output_ns = [0.0, 0.292]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.413]
output_ns = [0.0, 0.413]

[[timing.port]]
name = ["seq_valid", "seq_pair*", "cl_valid", "cl_addr*", "cl_data*"]
modes = ["shift"]
input_ns = [0.030, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by place after global placement"

# register port, in from the clk_reg side of the top
[[crossing]]
scheme = "synchroniser"
from = ["rac_req"]
modes = ["func"]
reason = "register-port request from clk_reg, two flip-flops of sync_cell in alc_regport"

[[crossing]]
scheme = "qualified"
from = ["rac_we", "rac_addr", "rac_wdata"]
modes = ["func"]
reason = "held stable while rac_req is high and taken only when the synchronized request starts an access"

# The bench runs the whole top, whose slices hold the register files.
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# register-port word bits that the allocator does not take
[[allow]]
what = "unread_input"
names = [
  "rac_wdata[0]",
  "rac_wdata[8]",
  "rac_wdata[9]",
  "rac_wdata[10]",
  "rac_wdata[11]",
  "rac_wdata[12]",
  "rac_wdata[13]",
  "rac_wdata[14]",
  "rac_wdata[15]",
  "rac_wdata[16]",
  "rac_wdata[17]",
  "rac_wdata[18]",
  "rac_wdata[19]",
  "rac_wdata[20]",
  "rac_wdata[21]",
  "rac_wdata[22]",
  "rac_wdata[23]",
  "rac_wdata[24]",
  "rac_wdata[25]",
  "rac_wdata[26]",
  "rac_wdata[27]",
  "rac_wdata[28]",
  "rac_wdata[29]",
  "rac_wdata[30]",
  "rac_wdata[31]",
]
reason = "the only write data that the register port stores are bits 7:1 of a BASE word (bit 0 reads as 0); a PAIRS write clears the count whatever its data, and every other word is read-only"

# the committed views, made by make views from this run's layout
[[rebuilt]]
committed = "views/alc.lef"
built = "build/views/alc.lef"

[[rebuilt]]
committed = "views/alc_*.lib"
built = "build/views/alc_*.lib"

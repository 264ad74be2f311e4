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

# port budgets, version 1 (Partition port budgets)
[[timing.port]]
name = ["seq_*"]
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["cl_*"]
modes = ["func"]
input_ns = [0.0, 0.292]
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

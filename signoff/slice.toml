include = "signoff/slice.limits.toml"
design = "designs/slice.json"

[files]
synth = "build/synth/slice/synth.v"
def = "build/pnr/slice/final.def"
gds = "build/pnr/slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slice_shift.sdc"]

# port budgets, version 2 (Partition port budgets)
[[timing.port]]
name = ["rst_n", "issue_ctl*", "const_data*", "write_ctl*"]
modes = ["func"]
input_ns = [0.0, 0.292]

[[timing.port]]
name = ["dbg_rdata*"]
modes = ["func"]
output_ns = [0.0, 0.292]

[[timing.port]]
name = ["opnd_*"]
modes = ["func"]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["res_data*"]
modes = ["func"]
input_ns = [-0.025, 0.435]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.613]
output_ns = [0.0, 0.613]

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
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# The bench runs the whole top, whose allocator holds the constant memory.
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by place after global placement"

# bundle fields that every slice receives but does not use
[[allow]]
what = "unread_input"
names = ["issue_ctl[2]", "issue_ctl[3]", "write_ctl[0]", "write_ctl[1]", "issue_ctl[117]", "issue_ctl[118]"]
reason = "with four lanes every operation takes one phase, so the phase fields of the issue and write bundles, which a build with fewer lanes decodes, are constant in meaning and unread; the top qualifies the debug enable with the debug slice number before the bundle reaches a slice"

# the committed views, made by make views from this run's layout
[[rebuilt]]
committed = "views/slice.lef"
built = "build/views/slice.lef"

[[rebuilt]]
committed = "views/slice_*.lib"
built = "build/views/slice_*.lib"

include = "signoff/kelowna.limits.toml"
design = "design.json"

[files]
synth = "build/synth/kelowna/synth.v"
def = "build/pnr/kelowna/final.def"
gds = "build/pnr/kelowna/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kelowna_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kelowna_shift.sdc"]

# hardened partitions
[[macro]]
name = "alc"
lef = "build/pnr/alc/abstract/alc.lef"
gds = "build/pnr/alc/final.gds"
lib = { slow = "build/pnr/alc/abstract/alc_ss.lib", typical = "build/pnr/alc/abstract/alc_tt.lib", fast = "build/pnr/alc/abstract/alc_ff.lib" }

[[macro]]
name = "slice"
lef = "build/pnr/slice/abstract/slice.lef"
gds = "build/pnr/slice/final.gds"
lib = { slow = "build/pnr/slice/abstract/slice_ss.lib", typical = "build/pnr/slice/abstract/slice_tt.lib", fast = "build/pnr/slice/abstract/slice_ff.lib" }

# memories inside the partitions
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by place after global placement"

# resets, asserted at their ports and released by the synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous resets at the ports, each taken only by the clear of the first flip-flop of its reset_sync, which the second samples"

# register port, back from the allocator
[[crossing]]
scheme = "synchroniser"
from = ["u_alc.rac_ack"]
to = ["u_reg_port.u_ack_sync.meta"]
modes = ["func"]
reason = "the allocator's acknowledge, two flip-flops of sync_cell in top_reg_port"

[[crossing]]
scheme = "qualified"
from = ["u_alc.rac_rdata"]
to = ["u_reg_port.reg_rdata"]
modes = ["func"]
reason = "read data held by the allocator while its acknowledge is high, captured once the synchronized acknowledge is seen"

# register port, into the allocator, whose own sign-off checks the synchronizer
[[crossing]]
scheme = "other"
from = ["u_reg_port.rac_req", "u_reg_port.rac_we", "u_reg_port.rac_addr", "u_reg_port.rac_wdata"]
to = ["u_alc"]
modes = ["func"]
reason = "the request is synchronized and the held fields are qualified inside the allocator, whose own crossing check covers that structure"

# register port in the shift mode, where the tester runs both clocks at 10 ns in one phase
[[crossing]]
scheme = "other"
from = ["u_alc.rac_ack", "u_alc.rac_rdata", "u_reg_port.rac_req", "u_reg_port.rac_we", "u_reg_port.rac_addr", "u_reg_port.rac_wdata"]
modes = ["shift"]
reason = "both clocks come from the tester at 10 ns in one phase while shifting, so these paths are timed for setup and hold like any other"

# code that no legal input reaches
[[coverage.exclude]]
module = "alc_issue"
text = ["assign clock_phase = cont ? phase", "assign phase_next = (rst_n && pair_on && !last_phase) ? phase + 1'b1"]
reason = "at LANES = 4 an issue cycle has one phase, so the phase counter stays at zero and an issue cycle never continues"

[[coverage.exclude]]
module = "slice"
text = ["default: begin"]
reason = "the allocator builds the debug select as a register source, so it always names the even bank, the odd bank or a forwarding register"

[[coverage.exclude]]
module = "top_reg_port"
text = ["if (!ack_seen) begin"]
reason = "the core drops its acknowledge within four clk cycles (3.3 ns) of rac_req falling, and DRAIN first samples the synchronized acknowledge three clk_reg edges after the fall (behind DONE, or behind the reset, WAKE and SETTLE), when it shows the acknowledge of 5 ns after the fall, which is low"

# the committed abstract, made by make views from this run's layout
[[rebuilt]]
committed = "views/kelowna.lef"
built = "build/views/kelowna.lef"

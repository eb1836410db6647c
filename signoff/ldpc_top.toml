include = ["signoff/ldpc_top.limits.toml", "signoff/ldpc_top.power.toml"]
design = "design.json"
# The top has about 120,000 placed instances and a 610 MB GDS: every tool of the run gets four times its time-out
patience = 4

[files]
synth = "build/ldpc_top/synth.v"
odb = "build/ldpc_top/final.odb"
gds = "build/ldpc_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ldpc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldpc_top.shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "ldpc_partition"
lef = "build/ldpc_partition/handoff/ldpc_partition.lef"
gds = "build/ldpc_partition/final.gds"
lib = { slow = "build/ldpc_partition/handoff/ldpc_partition.ss.lib", typical = "build/ldpc_partition/handoff/ldpc_partition.tt.lib", fast = "build/ldpc_partition/handoff/ldpc_partition.ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"

# The locked budgets hold in func. Scan ports are free in func (10% of the core period) and get 4 ns of the
# 10 ns shift cycle on each side, and the shift mode keeps the functional budgets of the other ports.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.111]
output_ns = [0.0, 0.111]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "soft_in_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "hard_out_*"
modes = ["shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 1.1]

[[timing.port]]
name = "pass_in_*"
modes = ["shift"]
input_ns = [0.0, 1.35]

[[timing.port]]
name = "pass_out_*"
modes = ["shift"]
output_ns = [0.0, 1.25]

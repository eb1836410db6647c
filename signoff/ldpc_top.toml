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

# CROSSINGS
# The two register crossings are four-phase handshakes (handshake_crossing): request and acknowledge pass through
# two-stage synchronizers, and the held word is taken under the synchronized request
[[crossing]]
scheme = "synchroniser"
from = ["halted_reg", "u_config_crossing.acknowledge_reg", "u_config_crossing.request_reg", "u_status_crossing.acknowledge_reg", "u_status_crossing.request_reg"]
reason = "handshake request and acknowledge levels, and the halted level, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_crossing.held_data[*]_reg"]
to = ["core_config[*]_reg"]
reason = "configuration word held stable from the request until the acknowledge, taken under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status_crossing.held_data[*]_reg"]
to = ["u_register_file.status_aborted_reg", "u_register_file.status_busy_reg", "u_register_file.status_closed_reg", "u_register_file.status_done_reg", "u_register_file.status_passed_reg"]
reason = "status word held stable from the request until the acknowledge, taken under the synchronized request"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["fabric_reset_n_reg", "u_fabric_reset.first_stage_reg"]
reason = "fabric reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["core_reset_n_reg", "u_core_reset.first_stage_reg"]
reason = "core reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["fabric_reset_n_reg"]
reason = "the synchronized fabric reset, read in the core domain through the fabric-running synchronizer"

# The slave decodes ahb_haddr[4:2], takes 32-bit transfers only (Interface, Registers) and never answers ERROR, and
# no register holds more than 16 writable bits
[[allow]]
what = "unread_input"
names = [
  "ahb_haddr[0]", "ahb_haddr[1]", "ahb_haddr[5]", "ahb_haddr[6]", "ahb_haddr[7]", "ahb_haddr[8]", "ahb_haddr[9]",
  "ahb_haddr[10]", "ahb_haddr[11]", "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]",
  "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]",
  "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]",
  "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]", "ahb_htrans[0]", "ahb_hsize", "ahb_hburst",
  "ahb_hprot", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]",
  "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]",
  "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]",
]
reason = "the AHB-Lite slave decodes only the word address bits 4 to 2, reads htrans[1] alone for a transfer, defines only 32-bit transfers without burst or protection use, and its registers take write data bits 15 to 0"

[[allow]]
what = "constant_output"
names = [
  "ahb_hresp", "ahb_hrdata[16]", "ahb_hrdata[17]", "ahb_hrdata[19]", "ahb_hrdata[20]", "ahb_hrdata[21]",
  "ahb_hrdata[23]", "ahb_hrdata[24]", "ahb_hrdata[25]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[31]",
]
reason = "every transfer ends OKAY, and these read-data bits are 0 in every register, the identification value included"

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

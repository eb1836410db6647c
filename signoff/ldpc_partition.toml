include = "signoff/ldpc_partition.limits.toml"
design = "designs/ldpc_partition.json"

[files]
synth = "build/ldpc_partition/synth.v"
odb = "build/ldpc_partition/final.odb"
gds = "build/ldpc_partition/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ldpc_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldpc_partition.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# The partition is tested inside the top's bench, which also needs the array macro.
[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"

# Port budgets derived in the specification, section Partition port budgets.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# The partition alone, with every result word of partition 0 against the model and last column passes that each leave
# one check odd in one column codeword
[[extra_bench]]
top = "ldpc_partition_tb"
files = ["tb/ldpc_partition_tb.sv"]
plusargs = ["+seed=1", "+test=check_flag +seed=1"]

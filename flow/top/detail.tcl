source flow/common/setup.tcl
set design ldpc_top
set out $::env(OUT_DIR)

read_libraries ss
foreach lib $::env(BLOCK_LIBS) {
  read_liberty $lib
}
read_db $::env(IN_DB)
read_constraints constraints/$design.func.sdc
# Repair sees scan_en as a signal, so that its buffer tree and the shift paths are built too. scan_en changes
# only between modes, so its own paths are left to sign-off, which holds it by case analysis.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
source $tech/layer_rc.tcl
set_dont_use_cells
set_routing_layers -signal M2-M7 -clock M2-M7

# RESULT PIN BUFFERS (result_buffers.tcl)
source flow/top/result_buffers.tcl
buffer_partition_results BUFx8_ASAP7_75t_L

# LEGALIZATION
detailed_placement
estimate_parasitics -placement

# SETUP REPAIR
# Repair keeps the placement stage's margin over sign-off, then the new cells are legalized in place
repair_timing -setup -setup_margin $stage_margin(place)
detailed_placement
global_connect
check_placement -verbose

# ENDPOINTS
# The placed slack of every endpoint, which the stage-slack correlation reads against sign-off
estimate_parasitics -placement
source flow/common/endpoints.tcl
write_endpoints $out/reports/place.endpoints.tsv

write_db $out/detail.odb

source flow/common/setup.tcl
set design ldpc_partition
set corner $::env(CORNER)
set out $::env(OUT_DIR)/views
file mkdir $out

# One corner per session, so that the view holds only that corner's arcs
read_libraries $corner
read_db $::env(IN_DB)
read_constraints constraints/$design.func.sdc
source $tech/layer_rc.tcl
estimate_parasitics -placement

# The clock port's driving cell would be counted into every arc of the model, so the view takes an ideal one
set_drive 0 [get_ports core_clk]
write_timing_model -library_name ${design}_$corner -cell_name $design $out/$design.$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}

source flow/common/setup.tcl
set design ldpc_top
set out $::env(OUT_DIR)

read_libraries ss
foreach lib $::env(BLOCK_LIBS) {
  read_liberty $lib
}
read_db $::env(IN_DB)
read_constraints constraints/$design.func.sdc

# Repair sees scan_en as a signal, so that its buffer tree and the shift paths are built too
unset_case_analysis [get_ports scan_en]

# The raw resets are bounded by set_max_delay alone, and the partitions' scan outputs are tied off until the
# chains are stitched
check_constraints {
  {{input ports missing set_input_delay} core_rst_n}
  {{input ports missing set_input_delay} fabric_rst_n}
  {{unconstrained endpoints} scan_out*}
}

# scan_en changes only between modes, so its own paths are left to sign-off, which holds it by case analysis
set_false_path -from [get_ports scan_en]

source $tech/layer_rc.tcl
set_dont_use_cells
set_routing_layers -signal M2-M7 -clock M2-M7

source flow/common/port_buffers.tcl
buffer_inputs {core_clk fabric_clk scan_in*}
source flow/top/soft_input_anchor.tcl

# GLOBAL PLACEMENT
# The quick effort of CI leaves out the timing-driven and routability-driven modes
if {$::env(PLACE_EFFORT) eq "quick"} {
  global_placement -density 0.60
} else {
  # The routability-driven mode diverged here once the crossbar band had grown to 60 um (HPWL up tenfold
  # after its first inflation), so the top's congestion is judged at global route instead. At a target density
  # of 0.60 the crossbar's logic gathered within 100 um of the centre and left 3,050 overflowing tracks there in
  # a global route probe (run 13). At 0.35 it filled the band's middle (x 225 to 500 um) to 30 to 35% and left
  # the ends empty; the global route's horizontal overflow there (491 grid cells after 5 congestion iterations)
  # was cleared by detours of the gated clock nets in the band, up to 2.9 times their length, which read hold
  # -229.7 ps at FF before repair (run 24). The band holds about 5,200 um2 of logic in 60 x 660 um, so a target
  # of 0.22 spreads it over about 400 um.
  global_placement -timing_driven -density 0.22
}
release_soft_input_anchor

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
global_connect

write_db $out/place.odb

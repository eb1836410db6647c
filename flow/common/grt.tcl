source flow/common/setup.tcl
source flow/common/level.tcl

read_corners
read_db $::env(IN_DB)
read_built_constraints $design
source $tech/layer_rc.tcl
set_dont_use_cells
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer

# GLOBAL ROUTE
# A quarter of every layer's capacity is kept back for the detailed router's pin access and vias. The top keeps
# less on M4 to M7, which carry its long crossbar and pass-through wires and few pins.
set_global_routing_layer_adjustment M2-$top_layer 0.25
if {$design eq "ldpc_top"} {
  set_global_routing_layer_adjustment M4-M7 0.15
}
global_route -congestion_iterations 100 -congestion_report_file $out/reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners grt_before_repair $out/reports/grt_before_repair.txt

# REPAIR
# Each repair is legalized and its nets routed again incrementally
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/grt_congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $stage_margin(grt)
repair_hold_with_list -hold_margin $grt_hold_margin -setup_margin $stage_margin(grt)
repair_design -slew_margin $slew_margin -cap_margin 10
repair_hold_with_list -hold_margin $grt_hold_margin -setup_margin $stage_margin(grt)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/grt_congestion_timing.rpt
global_connect
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
report_corners grt $out/reports/grt.txt
source flow/common/endpoints.tcl
write_endpoints $out/reports/grt.endpoints.tsv

write_db $out/grt.odb

# SETUP REPAIR IN A SESSION OF ITS OWN
# A stage of its own after the top's global route (grt.tcl), on its database. In run 19's trial the last setup
# repair of the global route's session ended at -31.9 ps on its own view, and the incremental route that followed
# it led three nets of the crossbar's push select tree round the crowded crossbar band (233, 292 and 245 um on
# half-perimeters of 76, 56 and 49 um), so the stage ended at -99.6 ps. A setup repair in a fresh session on that
# database, whose incremental route starts with no history, closed setup at +15.1 ps in 42 s and held through
# legalization and its incremental route. In run 20's trial on the partition's early views, the global route's
# session ended at -89.6 ps (its last repair had read +7.4 ps on its own view), and this session ended at -34.8 ps
# with 16 endpoints failing. A full global route again of every net on that database read -100.1 ps, so the
# detours are not undone by routing everything again.
source flow/common/setup.tcl
source flow/common/level.tcl

read_corners
read_db $::env(IN_DB)
read_built_constraints $design
source $tech/layer_rc.tcl
set_dont_use_cells
set_routing_layers -signal M2-$top_layer -clock M5-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5-M7 0.05

# The route's parasitics come from the guides stored in the database
estimate_parasitics -global_routing
report_corners grt_session_before $out/reports/grt_session_before.txt

global_route -start_incremental
repair_timing -setup -setup_margin $stage_margin(grt) -skip_buffer_removal
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/grt_congestion_session.rpt
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_corners grt $out/reports/grt.txt
source flow/common/endpoints.tcl
write_endpoints $out/reports/grt.endpoints.tsv

# Overflow left by this stage's incremental route
set overflow 0
if {[file exists $out/reports/grt_congestion_session.rpt]} {
  set text [read [set file [open $out/reports/grt_congestion_session.rpt]]]
  close $file
  foreach {match tracks} [regexp -all -inline {overflow:([0-9]+)} $text] {
    incr overflow $tracks
  }
}
set channel [open $out/reports/grt_setup_overflow.txt w]
puts $channel "grt_congestion_session $overflow"
close $channel

write_db $out/grt_setup.odb

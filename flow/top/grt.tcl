source flow/common/setup.tcl
source flow/common/level.tcl

read_corners
read_db $::env(IN_DB)
read_built_constraints $design
source $tech/layer_rc.tcl
set_dont_use_cells
# Clock nets route on M5 to M7. The tree was built against M5's wire estimate, and on cts.odb a global route that
# left clocks on M2 to M7 moved the flops' clock arrivals at SS by +83 ps at the median and up to +193 ps, against
# +19 ps and +82 ps with clocks on M5 to M7 (three congestion iterations each; hold at FF -94.3 and -42.2 ps).
set_routing_layers -signal M2-$top_layer -clock M5-$top_layer

# GLOBAL ROUTE
# A quarter of every layer's capacity is kept back for the detailed router's pin access and vias, and less on M4
# to M7, which carry the crossbar and pass-through wires and few pins. The congestion iterations take about four
# minutes each here. In a probe of the frozen RTL the overflow fell from 17,217 tracks to 95 in 12 iterations and
# to 13 in 24, each one track over at the north edge of partition 1, so the route stops after 25 and leaves what
# remains to the detailed router. The overflow left is written to reports/grt_overflow.txt.
set_global_routing_layer_adjustment M2-$top_layer 0.25
# The overflow lies in the crossbar band's centre (north of partitions 1 and 2), mostly horizontal, and over the
# partition row's centre. M4 keeps 0.15 for the SRAMs' pins; M5 to M7 keep 0.05.
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5-M7 0.05
global_route -congestion_iterations 25 -allow_congestion -congestion_report_file $out/reports/grt_congestion.rpt \
    -congestion_report_iter_step 5 -verbose
estimate_parasitics -global_routing
report_corners grt_before_repair $out/reports/grt_before_repair.txt

# REPAIR
# Each repair is legalized and its nets routed again incrementally
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/grt_congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $stage_margin(grt)

# HOLD
# Hold is repaired on the global route's parasitics, written out and read back as SPEF over the placement
# estimate: the nets that the repair leaves alone keep the route's figures, and the nets that it makes or changes
# are estimated from placement as it goes. A repair on the route's parasitics proper reroutes every new buffer's
# nets over the whole grid (hold repairs of 3,463 and then 2,230 endpoints made no headway in 80 and 8 minutes),
# and one on placement parasitics alone missed every FF hold miss of run 18's route (526 endpoints, -74.3 ps): the
# clocks of the gated subtrees in the crossbar band and the SRAM tap nets arrive 50 to 130 ps later on the route's
# parasitics than on the estimate. On run 18's grt.odb this repair read -74.6 ps at FF, as the route did, put in
# 1,599 buffers in 105 s, and left hold at +15.0 ps (FF) and setup at -55.3 ps (SS) on that view. The incremental
# route starts ahead of the repair, or the legalizer crashes on the new nets.
estimate_parasitics -global_routing -spef_file $out/grt_hold.spef
estimate_parasitics -placement
foreach corner {ss ff} {
  if {![file exists $out/grt_hold_$corner.spef]} {
    error "estimate_parasitics wrote no $out/grt_hold_$corner.spef"
  }
  read_spef -corner $corner $out/grt_hold_$corner.spef
}
report_corners grt_hold_view $out/reports/grt_hold_view.txt
global_route -start_incremental
repair_hold_with_list -hold_margin $grt_hold_margin -setup_margin $stage_margin(grt)
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/grt_congestion_hold.rpt
file delete $out/grt_hold_ss.spef $out/grt_hold_ff.spef
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/grt_congestion_timing.rpt

# SETUP AFTER THE SLEW REPAIR
# The slew repair above looks at slew and load only. In run 18 it put buffers on 73 of the 77 partition-to-top
# paths that missed setup on the route's parasitics (-24.4 ps after the setup repair, -70.2 ps at the end of the
# stage), so setup is repaired once more on the route's parasitics. Hold buffers stay: buffer removal is skipped.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $stage_margin(grt) -skip_buffer_removal
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/grt_congestion_setup.rpt
global_connect
check_placement -verbose

# REPORTS
# The stage that follows (grt_setup.tcl) repairs setup once more in a session of its own, and writes the global
# route's final figures (grt.txt) and endpoints
estimate_parasitics -global_routing
report_corners grt_session $out/reports/grt_session.txt

set channel [open $out/reports/grt_overflow.txt w]
foreach report {grt_congestion grt_congestion_design grt_congestion_hold grt_congestion_timing \
    grt_congestion_setup} {
  set overflow "no report"
  if {[file exists $out/reports/$report.rpt]} {
    set overflow 0
    set text [read [set file [open $out/reports/$report.rpt]]]
    close $file
    foreach {match tracks} [regexp -all -inline {overflow:([0-9]+)} $text] {
      incr overflow $tracks
    }
  }
  puts $channel "$report $overflow"
}
close $channel

write_db $out/grt.odb

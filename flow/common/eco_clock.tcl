# CLOCK NET SLEW REPAIR, the first session of the ECO stage (run from eco.tcl)
# Sign-off checks the libraries' max_transition at every pin, and the slew repairs of the earlier stages leave
# clock nets alone. In run 18 one clock net of the partition, a BUFx24 driving ten leaf buffers over 60 by 42 um,
# read 329.6 ps at its farthest load on the extraction at FF, against 320 ps. Its route ran 128 of its 183 um on
# M2 and M3, which have 2.3 and 1.8 times M4's resistance per um (the platform's layer RC), since the
# partition's clock nets may use every routing layer. A clock net whose loads come within the slew margin of the
# limit is routed again here on the clock layers from M4 up (the top's from M5 up, as in its global route), and
# is routed in detail with the other nets kept as they are. The timing repair that follows reads the extraction
# of the new route.
source flow/common/setup.tcl
source flow/common/level.tcl
source flow/common/eco_setup.tcl

read_eco_corners
read_db $::env(IN_DB)
set block [ord::get_db_block]
extract_spef $::env(IN_DB) $out/route.spef
read_spefs $out/route.spef
read_built_constraints $design
source $tech/layer_rc.tcl

set report [open $out/reports/eco_clock.txt w]
set limit [expr {$max_transition * (1 - $slew_margin / 100.0)}]
set slews [clock_net_slews]
set nets {}
foreach item $slews {
  lassign $item net slew pin
  if {$slew > $limit} {
    lappend nets $net
    puts $report [format "eco clock: %s %.1f ps at %s, over %.0f ps, routed again" $net $slew $pin $limit]
  }
}
lassign [lindex $slews 0] net slew pin
set line [format "eco clock: %d of %d clock nets over %.0f ps (worst %.1f ps at %s)" [llength $nets] \
    [llength $slews] $limit $slew $pin]
puts $line
puts $report $line

if {[llength $nets]} {
  # Global route of these nets alone, on an empty grid: the detailed router fits them among the routed nets
  set_routing_layers -signal M2-$top_layer -clock [expr {$design eq "ldpc_top" ? "M5" : "M4"}]-$top_layer
  foreach name $nets {
    destroy_wire [$block findNet $name]
  }
  set_nets_to_route $nets
  global_route -allow_congestion
  route_unrouted_nets $out/reports/eco_clock_drc.rpt
  set violations [detailed_route_num_drvs]
  puts $report "eco clock: detailed route $violations violations after the last iteration"
  close $report
  if {$violations > 0} {
    error "eco clock: $violations routing violations left, see $out/reports/eco_clock_drc.rpt"
  }
  if {![design_is_routed -verbose]} {
    error "eco clock: nets left unrouted"
  }
  write_db $out/eco_clock.odb
} else {
  close $report
}

# TOP ECO, SECOND ROUND (eco_fix)
# A stage of its own on the first round's routed and extracted database (eco.odb, eco.spef), so that it starts
# again without the first round's hour.
#
# In run 21 the first round ended with setup -109.9 ps at SS (30 endpoints), hold -2.6 ps at FF (one endpoint)
# and a clock slew of 402.2 ps (limit 320). Read on its extraction:
# - the worst setup paths run from pass_in_data ports through chains of seven BUFx2 hold buffers, all within 7 um
#   of each other by the west edge, whose nets read 20 to 29 fF each (routes that wander round the crowded band),
#   so each buffer takes 123 to 134 ps at SS; three of the seven came from the first round's hold repair, whose
#   placement estimate of those nets was a few fF;
# - the clock gate of the hard-output packer's skid register (-101.8 ps) is reached from hard_out_ready through a
#   hold buffer of the first round and two wire buffers placed 180 um round a 71 um span;
# - the rest are crossbar flops and one extrinsic memory's write data within -25 ps;
# - the 402.2 ps slew is at a leaf buffer of a crossbar write-buffer entry's gated tree, whose BUFx24 drives
#   eleven leaf buffers over 49 by 68 um (eco_fix_clock.tcl).
# So this round splits the clock nets over the slew margin, repairs setup by sizing on the extraction
# (size_setup.tcl), which keeps every net's extracted parasitics, moves the cells of paths still failing to the
# median place of their nets' other pins, and repairs what hold is left with the resizer, whose estimates must
# then keep 30 ps of setup margin.
source flow/common/setup.tcl
source flow/common/level.tcl
source flow/common/eco_setup.tcl
source flow/top/size_setup.tcl

# Setup and hold at each corner, in ps
proc write_slack {stage channel} {
  foreach corner {ss tt ff} {
    set line [format "%s %s: setup WNS %.1f ps, hold WNS %.1f ps" $stage $corner \
        [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
    puts $line
    puts $channel $line
  }
  set line [format "%s: setup TNS %.1f ps, failing setup endpoints %d, failing hold endpoints %d" $stage \
      [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::endpoint_violation_count max] \
      [sta::endpoint_violation_count min]]
  puts $line
  puts $channel $line
}

# Master and place of every instance, and the pins of every signal net
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# CLOCK NET SPLIT
file mkdir $out/reports
file delete $out/eco_fix_clock.odb
exec openroad -exit -no_init -threads $::env(FLOW_THREADS) flow/top/eco_fix_clock.tcl >@ stdout 2>@ stderr
set in_db [expr {[file exists $out/eco_fix_clock.odb] ? "$out/eco_fix_clock.odb" : $::env(IN_DB)}]
read_eco_corners
read_db $in_db
set block [ord::get_db_block]
set report [open $out/reports/eco_fix.txt w]
puts -nonewline $report [read [set file [open $out/reports/eco_fix_clock.txt]]]
close $file

# PARASITICS
# The first round's extraction, or a new one of the database with the split clock nets
if {$in_db ne $::env(IN_DB)} {
  extract_spef $in_db $out/eco_fix_clock.spef
  read_spefs $out/eco_fix_clock.spef
} else {
  read_spefs $out/eco.spef
}
read_built_constraints $design
source $tech/layer_rc.tcl
set_dont_use_cells
write_slack eco_fix_before $report

# SETUP BY SIZING
# Every failing endpoint, up to 200, worst first, to 20 ps of slack, which the new routes of the resized cells'
# nets can take; no hold slack may fall below 5 ps through it
set_routing_layers -signal M2-$top_layer -clock M5-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
set places [cell_places]
set pins [net_pins]
global_route -start_incremental
size_setup_prepare
set resized [size_setup 20 5 200]
dict for {name change} $resized {
  puts $report "size_setup: $name [lindex $change 0] -> [lindex $change 1]"
}
write_slack eco_fix_sized $report

# CELL PLACES
dict for {name change} [move_path_cells 50] {
  puts $report [format "move_path_cells: %s, nets %.1f -> %.1f um" $name {*}$change]
}

# HOLD
# The resizer's hold repair, with placement parasitics as the source for the nets that it changes (as in the
# first round, flow/top/eco.tcl), and 30 ps of setup margin on that estimate
if {[sta::endpoint_violation_count min] > 0} {
  rename design_is_routed eco_fix_design_is_routed
  proc design_is_routed {args} {
    return 0
  }
  est::set_parasitics_src placement
  set failed [catch {repair_timing -hold -hold_margin $hold_margin -setup_margin 30} error]
  rename design_is_routed {}
  rename eco_fix_design_is_routed design_is_routed
  if {$failed} {
    error "eco_fix: hold repair: $error"
  }
}

# LEGALIZATION
# Every cell that repair left as it was is locked, so that only new, resized and moved cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places $name] && [dict get $places $name] eq $place} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

# CHANGED NETS
# A net whose pins changed, or whose cells were resized or moved, loses its wires and is routed again
set touched {}
dict for {name names} [net_pins] {
  if {![dict exists $pins $name] || [dict get $pins $name] ne $names} {
    dict set touched $name 1
  }
}
set counts {added 0 resized 0 moved 0}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $places $name]} {
    dict incr counts added
  } elseif {[lindex [dict get $places $name] 0] ne [lindex $place 0]} {
    dict incr counts resized
  } elseif {[dict get $places $name] ne $place} {
    dict incr counts moved
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
foreach name [dict keys $touched] {
  destroy_wire [$block findNet $name]
}
set line [format "repair: %d cells added, %d resized, %d moved; %d nets routed again" \
    [dict get $counts added] [dict get $counts resized] [dict get $counts moved] [dict size $touched]]
puts $line
puts $report $line

# ROUTE
global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/eco_fix_congestion.rpt
if {[dict size $touched]} {
  route_unrouted_nets $out/reports/eco_fix_drc.rpt
  set violations [detailed_route_num_drvs]
} else {
  set violations 0
  puts "eco_fix: no net changed, detailed route skipped"
}
set line "detailed route: $violations violations after the last iteration"
puts $line
puts $report $line
if {$violations > 0} {
  close $report
  error "eco_fix: $violations routing violations left, see $out/reports/eco_fix_drc.rpt"
}
if {![design_is_routed -verbose]} {
  close $report
  error "eco_fix: nets left unrouted"
}
write_db $out/eco_fix.odb

# REPORTS
extract_spef $out/eco_fix.odb $out/eco_fix.spef
read_spefs $out/eco_fix.spef
write_slack eco_fix $report
lassign [lindex [clock_net_slews] 0] net slew pin
puts $report [format "eco_fix: worst clock slew %.1f ps at %s (limit %d ps)" $slew $pin $max_transition]
close $report

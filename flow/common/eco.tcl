source flow/common/setup.tcl
source flow/common/level.tcl
source flow/common/eco_setup.tcl

# Setup and hold at each corner, in ps
proc write_slack {stage channel} {
  foreach corner {ss tt ff} {
    set line [format "%s %s: setup WNS %.1f ps, hold WNS %.1f ps" $stage $corner \
        [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
    puts $line
    puts $channel $line
  }
  puts $channel [format "%s: setup TNS %.1f ps, failing setup endpoints %d, failing hold endpoints %d" $stage \
      [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::endpoint_violation_count max] \
      [sta::endpoint_violation_count min]]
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

# CLOCK NET SLEW
# A session of its own routes again the clock nets whose loads come near the slew limit, and writes
# eco_clock.odb when it changed any. The timing repair starts from that database, extracted again.
file mkdir $out/reports
file delete $out/eco_clock.odb
exec openroad -exit -no_init -threads $::env(FLOW_THREADS) flow/common/eco_clock.tcl >@ stdout 2>@ stderr
set in_db [expr {[file exists $out/eco_clock.odb] ? "$out/eco_clock.odb" : $::env(IN_DB)}]
read_eco_corners
read_db $in_db
set block [ord::get_db_block]
set report [open $out/reports/eco.txt w]
puts -nonewline $report [read [set file [open $out/reports/eco_clock.txt]]]
close $file

# PARASITICS
# The SPEF is read ahead of the SDC, so that the port budgets count from the extracted clock arrivals. The
# clock session extracted the routed database already.
if {$in_db ne $::env(IN_DB)} {
  extract_spef $in_db $out/route.spef
}
read_spefs $out/route.spef
read_built_constraints $design
source $tech/layer_rc.tcl
set_dont_use_cells
write_slack eco_before $report

# REPAIR
# The routed nets keep their extracted parasitics, and the nets that repair changes are estimated from the
# incremental global route
set_routing_layers -signal M2-$top_layer -clock [expr {$design eq "ldpc_top" ? "M5" : "M2"}]-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
set places [cell_places]
set pins [net_pins]
global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_hold_with_list -hold_margin $hold_margin -setup_margin 5

# LEGALIZATION
# Every cell that repair left as it was is locked, so that only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places $name]
      && [lindex [dict get $places $name] 0] eq [[$inst getMaster] getName]} {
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
set removed 0
foreach name [dict keys $places] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
foreach name [dict keys $touched] {
  destroy_wire [$block findNet $name]
}
set line [format "repair: %d cells added, %d resized, %d moved, %d removed; %d nets routed again" \
    [dict get $counts added] [dict get $counts resized] [dict get $counts moved] $removed [dict size $touched]]
puts $line
puts $report $line

# GLOBAL ROUTE
# Congestion is allowed here, since the detailed route's violations decide
global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/eco_congestion.rpt

# DETAILED ROUTE
# Nets that kept their wires stay as they are, and the router connects the rest along their guides
if {[dict size $touched]} {
  route_unrouted_nets $out/reports/eco_drc.rpt
  set violations [detailed_route_num_drvs]
} else {
  set violations 0
  puts "eco: no net changed, detailed route skipped"
}
set line "detailed route: $violations violations after the last iteration"
puts $line
puts $report $line
if {$violations > 0} {
  close $report
  error "eco: $violations routing violations left, see $out/reports/eco_drc.rpt"
}
if {![design_is_routed -verbose]} {
  close $report
  error "eco: nets left unrouted"
}
write_db $out/eco.odb

# REPORTS
extract_spef $out/eco.odb $out/eco.spef
read_spefs $out/eco.spef
write_slack eco $report
lassign [lindex [clock_net_slews] 0] net slew pin
puts $report [format "eco: worst clock slew %.1f ps at %s (limit %d ps)" $slew $pin $max_transition]
close $report

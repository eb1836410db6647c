source flow/common/setup.tcl
source flow/common/level.tcl

read_corners
read_db $::env(IN_DB)
read_constraints constraints/$design.func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
source $tech/layer_rc.tcl
set_dont_use_cells
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder would put the SRAMs (and at the top the partitions) on a macro tree of their own, clocked
# well before the registers. Their clock pins leave the net here and join the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $clocked_macros [[$inst getMaster] getName]] < 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm isClocked] || [[$iterm getMTerm] getName] in {clk core_clk}} {
      lappend macro_clocks [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_clocks] macro clock pins held back"

# TREE
# Clock wires are estimated on M5, whose resistance is a third of the platform's default for clocks
set buffers [lsearch -all -inline [read_list $tech/clock_cells] BUF*]
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $buffers -root_buf BUFx24_ASAP7_75t_L -sink_clustering_enable \
    -repair_clock_nets -apply_ndr none {*}$cts_options

read_built_constraints $design
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Every net of the tree below a net, through its buffers. The tree's dummy loads are buffers that drive nothing.
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets {*}[tree_nets $output]
      }
    }
  }
  return $nets
}

# A held pin joins the net of its own tree whose arrival at the slow corner, with the wire to the pin reckoned at
# slope ps a micron, is nearest to the target. That served the partition, whose SRAMs lie within tens of microns
# of its tree. At the top (sram_taps) the pin joins through a tap buffer of its own at the chosen net's driver,
# which keeps the wire's load off the tree, and nets more than 80 um away pay for the distance too, since buffered
# wire over 100 to 300 um ran much faster than the estimate (run 10). The wire is buffered afterwards.
set tap_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set tap_count 0

proc join_tree {iterm net target {slope 1.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach candidate [tree_nets $net] {
    set output [$candidate getFirstOutput]
    if {$output eq "NULL"} {
      continue
    }
    set driver [$output getInst]
    if {[regexp {^(wire|clock_tap_|max_length|load_slew)} [$driver getName]]} {
      continue
    }
    set arrival [get_property [get_pins [$driver getName]/[[$output getMTerm] getName]] arrival_max_rise]
    lassign [$driver getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$::sram_taps} {
      set cost [expr {abs($arrival + 15.0 + $slope * $distance - $target) + 0.5 * max(0.0, $distance - 80.0)}]
    } else {
      set cost [expr {abs($arrival + $slope * $distance - $target)}]
    }
    if {$best eq "" || $cost < $best_cost} {
      set best $candidate
      set best_cost $cost
      set best_arrival $arrival
      set best_distance $distance
      set best_location [list $x $y]
    }
  }
  if {!$::sram_taps} {
    $iterm connect $best
    return [list $best $best_arrival $best_distance]
  }
  set tap [odb::dbInst_create $block $::tap_buffer "clock_tap_$::tap_count"]
  set tap_net [odb::dbNet_create $block "clock_tap_${::tap_count}_net"]
  $tap_net setSigType CLOCK
  incr ::tap_count
  $tap setLocation {*}$best_location
  $tap setPlacementStatus PLACED
  [$tap findITerm A] connect $best
  [$tap findITerm Y] connect $tap_net
  $iterm connect $tap_net
  return [list $best $best_arrival $best_distance]
}

# The tap and the buffers that repair_clock_nets put on the wire to a pin, nearest the pin first
proc wire_buffers {iterm} {
  set found {}
  set net [$iterm getNet]
  while {[llength [$net getITerms]] == 2} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set name [[$driver getInst] getName]
    if {![string match wire* $name] && ![string match clock_tap_* $name]} {
      break
    }
    lappend found [$driver getInst]
    if {[string match clock_tap_* $name]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $found
}

proc pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# SRAM CLOCK PINS
# An SRAM is clocked 30 ps ahead of the registers' mean arrival, which pays for most of its 50 ps hold time at
# the inputs, while its read paths start 218 ps after the clock. On leaf nets the SRAMs came 40 to 270 ps late,
# and hold repair took 8,400 buffers in the partition and ran out at the top.
set register_arrival [mean_clock_arrival core_clk ss]
set sram_target [expr {$register_arrival - 30.0}]
set report [open $out/reports/macro_clocks.txt w]
puts $report [format "registers' mean arrival %.1f ps at SS" $register_arrival]
set partition_clocks {}
set sram_clocks {}
foreach entry $macro_clocks {
  lassign $entry iterm net
  if {[[[$iterm getInst] getMaster] getName] eq "ldpc_partition"} {
    lappend partition_clocks $entry
    continue
  }
  lassign [join_tree $iterm $net $sram_target] joined arrival distance
  lappend sram_clocks [list $iterm $net $arrival $distance]
  puts $report [format "%s/%s on %s, %.1f ps and %.0f um away" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$joined getName] $arrival $distance]
}
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# At the top, a pin that misses its target by more than 25 ps joins again, with the wire reckoned at the rate that its first
# wire showed. The first wire's buffers go with it.
set rejoined 0
foreach entry $sram_clocks {
  lassign $entry iterm net arrival distance
  set miss [expr {[pin_arrival $iterm] - $sram_target}]
  if {!$sram_taps || abs($miss) <= 25.0 || $distance < 20.0} {
    continue
  }
  set slope [expr {min(2.0, max(0.2, ([pin_arrival $iterm] - $arrival) / $distance))}]
  set buffers [wire_buffers $iterm]
  $iterm disconnect
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  lassign [join_tree $iterm $net $sram_target $slope] joined
  puts $report [format "%s/%s missed by %.1f ps, joins %s at %.2f ps/um" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] $miss [$joined getName] $slope]
  incr rejoined
}
if {$rejoined} {
  estimate_parasitics -placement
  repair_clock_nets
  estimate_parasitics -placement
}

# PARTITION CLOCK PINS
if {[llength $partition_clocks]} {
  source flow/top/partition_clocks.tcl
  estimate_parasitics -placement
}

foreach entry $macro_clocks {
  lassign $entry iterm net
  puts $report [format "%s/%s arrival %.1f ps" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [pin_arrival $iterm]]
}
close $report
write_db $out/cts_tree.odb

# REPAIR
report_corners cts_before_repair $out/reports/cts_before_repair.txt
repair_timing -setup -setup_margin $stage_margin(cts)
repair_hold_with_list -hold_margin $hold_margin -setup_margin $stage_margin(cts)

# Hold buffers load nets that placement had repaired, and extraction adds to the estimate, so slew is repaired
# again with a margin and the few hold misses that this makes are repaired after it
repair_design -slew_margin $slew_margin -cap_margin 10
repair_hold_with_list -hold_margin $hold_margin -setup_margin $stage_margin(cts)
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_corners cts $out/reports/cts.txt
report_clock_skew -digits 1 >> $out/reports/cts.txt
report_clock_latency -digits 1 >> $out/reports/cts.txt
source flow/common/endpoints.tcl
write_endpoints $out/reports/cts.endpoints.tsv

write_db $out/cts.odb

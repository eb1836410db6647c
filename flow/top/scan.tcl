# TOP SCAN STAGE
# The common scan stage (stitch, output buffers, link repair, written as scan.odb), then the links that would cross
# the partition row are led through a gap beside it, and the database is written again.
source flow/common/scan.tcl

# LINKS ACROSS THE PARTITION ROW
# The stitch walks one clock net's flops after another, so a link can join a flop of the south band to one of the
# crossbar band straight across a partition. In run 13 two such links made 638 of the 670 overflowing tracks of a
# global route probe, and ten extra iterations did not move them into a channel. A scan load on the far side of
# the row from its net's driver, with no gap (channel or pass-through column) inside the span between them, is
# therefore driven through two buffers at the south and north mouths of the nearest gap. Functional nets across
# the row routed in that probe, and led round they made the worst path after the tree (-17.4 ps at SS on the
# partition's early views), so they are left alone. Every net led round is listed in reports/scan_links.txt.
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ldpc_partition"} {
    lappend partition_boxes [$inst getBBox]
  }
}
if {[llength $partition_boxes] != 4} {
  error "expected 4 partitions, found [llength $partition_boxes]"
}
set row_bottom [tcl::mathfunc::min {*}[lmap box $partition_boxes {$box yMin}]]
set row_top [tcl::mathfunc::max {*}[lmap box $partition_boxes {$box yMax}]]
set partition_spans [lsort -integer -index 0 [lmap box $partition_boxes {list [$box xMin] [$box xMax]}]]

# Gaps: the pass-through columns at the core's edges and the channels between partitions, each with its centre
set core_box [$block getCoreArea]
set gaps {}
set left [$core_box xMin]
foreach span $partition_spans {
  lappend gaps [list $left [lindex $span 0]]
  set left [lindex $span 1]
}
lappend gaps [list $left [$core_box xMax]]

# A pin's side of the row: south, north, or none (inside the row's height, such as a partition's east or west pin)
set margin [expr {round(1.0 * $dbu)}]
proc side_of {y} {
  if {$y <= $::row_bottom + $::margin} {
    return south
  }
  if {$y >= $::row_top - $::margin} {
    return north
  }
  return none
}

proc pin_center {pin} {
  return [center_of [$pin getBBox]]
}

# True when some gap lies within the x span, so that a route in the span can cross the row beside the partitions
proc gap_in_span {x1 x2} {
  foreach gap $::gaps {
    lassign $gap g1 g2
    if {min($x2, $g2) - max($x1, $g1) >= 2 * $::margin} {
      return 1
    }
  }
  return 0
}

proc nearest_gap {x1 x2} {
  set best ""
  set best_cost ""
  foreach gap $::gaps {
    set centre [expr {([lindex $gap 0] + [lindex $gap 1]) / 2}]
    set cost [expr {abs($x1 - $centre) + abs($x2 - $centre)}]
    if {$best eq "" || $cost < $best_cost} {
      set best $centre
      set best_cost $cost
    }
  }
  return $best
}

# A scan load is a scan input, or a buffer that only drives scan loads
proc scan_load {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    return [expr {[[$iterm getMTerm] getName] eq "SI"}]
  }
  if {![string match BUF* $master]} {
    return 0
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [llength [$output getBTerms]]} {
    return 0
  }
  foreach load [$output getITerms] {
    if {[$load isInputSignal] && ![scan_load $load]} {
      return 0
    }
  }
  return 1
}

set mouth_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set crossings {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] == 0} {
      continue
    }
    set driver [lindex $bterms 0]
  }
  # Clock nets are left to the tree stage
  set clock 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk core_clk fabric_clk}} {
      set clock 1
    }
  }
  if {$clock} {
    continue
  }
  lassign [pin_center $driver] dx dy
  set driver_side [side_of $dy]
  if {$driver_side eq "none"} {
    continue
  }
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [pin_center $iterm] lx ly
    set side [side_of $ly]
    if {$side eq "none" || $side eq $driver_side} {
      continue
    }
    if {![gap_in_span [expr {min($dx, $lx)}] [expr {max($dx, $lx)}]] && [scan_load $iterm]} {
      lappend far [list $iterm $lx]
    }
  }
  if {[llength $far]} {
    lappend crossings [list $net $driver_side $dx $far]
  }
}

set report [open $out/reports/scan_links.txt w]
puts $report "net\tdriver side\tloads led round\tgap centre um"
set count 0
foreach crossing $crossings {
  lassign $crossing net driver_side dx far
  set xs [lmap item $far {lindex $item 1}]
  set gap_x [nearest_gap [expr {min($dx, [tcl::mathfunc::min {*}$xs])}] [expr {max($dx, [tcl::mathfunc::max {*}$xs])}]]
  set x [expr {$gap_x - [$mouth_buffer getWidth] / 2}]
  set south_y [expr {$row_bottom - 2 * $row_height}]
  set north_y [expr {$row_top + $row_height}]
  if {$driver_side eq "south"} {
    set near_y $south_y
    set far_y $north_y
  } else {
    set near_y $north_y
    set far_y $south_y
  }
  set name [$net getName]
  set near [odb::dbInst_create $block $mouth_buffer "row_link_${count}_near"]
  set other [odb::dbInst_create $block $mouth_buffer "row_link_${count}_far"]
  $near setLocation $x $near_y
  $other setLocation $x $far_y
  $near setPlacementStatus PLACED
  $other setPlacementStatus PLACED
  set trunk [odb::dbNet_create $block "row_link_${count}_trunk"]
  set branch [odb::dbNet_create $block "row_link_${count}_branch"]
  [$near findITerm A] connect $net
  [$near findITerm Y] connect $trunk
  [$other findITerm A] connect $trunk
  [$other findITerm Y] connect $branch
  foreach item $far {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $branch
  }
  puts $report [join [list $name $driver_side [llength $far] [format %.1f [expr {double($gap_x) / $dbu}]]] \t]
  puts [format "row link %d: %s from the %s side, %d loads through the gap at x = %.1f um" $count $name \
      $driver_side [llength $far] [expr {double($gap_x) / $dbu}]]
  incr count
}
close $report
puts "row links: $count nets led round the partition row"
global_connect

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
write_db $out/scan.odb

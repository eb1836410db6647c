# Holds a placed database to the floorplan and scan targets of its level and fails on any miss.
# Seen to fail on bad input: a copy of the CI partition's placed database with one posterior SRAM turned to MX,
# prior_soft[0] moved to the north edge and one flop's VDD pin disconnected gave six misses (orientation, M4
# tracks, a row in the pin gap, a row in the halo, the pin edge and the supply pin).

source flow/common/lists.tcl
set design $::env(DESIGN)
read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses {}

proc miss {text} {
  lappend ::misses $text
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# LEVEL TARGETS
if {$design eq "ldpc_partition"} {
  set aspect_range {}
  set utilisation_range {0.50 0.62}
  set top_layer M6
  set supply_layer M6
  set ram_master fakeregfile_128x64
  set rows_of_rams {*posterior* north {R0 MY} *check* south {MX R180}}
  set pin_sides {
    prior_soft* south
    prior_extrinsic* north
    prior_valid north
    ctl_* north
    status_* north
    fetch_* north
    result_* north
    scan_* north
    core_* north
  }
  set scan_ports {scan_en 1 scan_in 4 scan_out 4}
  set pin_gap 4.0
  set gap_holds_cells 0
} else {
  set aspect_range {1.45 1.75}
  set utilisation_range {0.0 1.0}
  set top_layer M7
  set supply_layer M9
  set ram_master fakeram7_256x256
  set rows_of_rams {*extrinsic* north {R0 MY} *channel* south {MX R180}}
  set pin_sides {
    soft_in_* south
    pass_in_* west
    pass_out_* east
    hard_out_* north
    ahb_* north
    irq north
    scan_* north
    core_* north
    fabric_* north
  }
  set scan_ports {scan_en 1 scan_in 20 scan_out 20}
  set pin_gap 20.0
  set gap_holds_cells 1
}

# DIE AND UTILISATION
set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]
# The partition starts at 52% and may gain 10 points in repair. The top is about 1.6:1.
if {[llength $aspect_range]} {
  lassign $aspect_range low high
  if {$width / $height < $low || $width / $height > $high} {
    miss "die is [format %.2f $width] x [format %.2f $height] um, an aspect of [format %.2f [expr {$width / $height}]]"
  }
}
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_WELLTAP"} {
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set utilisation [expr {$used / ([um [$core dx]] * [um [$core dy]])}]
lassign $utilisation_range low high
if {$utilisation < $low || $utilisation > $high} {
  miss "utilisation [format %.3f $utilisation] lies outside $low to $high"
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap {first second} {
  lassign $first x1 y1 x2 y2
  lassign $second u1 v1 u2 v2
  return [expr {$x2 > $u1 && $x1 < $u2 && $y2 > $v1 && $y1 < $v2}]
}

# SRAMS
# Legal orientation, on the row and M4 track grid, inside the core, fixed, and the pin edge facing a gap that
# holds no other macro. In the partition the gap holds no cell either.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set track [expr {round(0.048 * $dbu)}]
set track_offset [expr {round(0.012 * $dbu)}]
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $ram_master} {
    lappend rams $inst
  }
}
foreach {pattern side orients} $rows_of_rams {
  foreach inst $rams {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ni $orients} {
      miss "$name is [$inst getOrient], not one of $orients for the $side row"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      miss "$name is not fixed"
    }
    # The M4 pins must sit on M4 tracks whichever way the SRAM is flipped
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        set pin_box [$iterm getBBox]
        break
      }
    }
    set pin_centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {([$box xMin] - [$core xMin]) % $site_width || ($pin_centre - $track_offset) % $track} {
      miss "$name is off the site grid, or its pins are off the M4 tracks"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
      miss "$name lies outside the core"
    }
    set north_half [expr {([$box yMin] + [$box yMax]) / 2 > ([$core yMin] + [$core yMax]) / 2}]
    if {$north_half != ($side eq "north")} {
      miss "$name is not in the $side row"
    }
    # Pins are on the west edge in R0 and MX, on the east edge in MY and R180
    set reach [expr {round($pin_gap * $dbu) - 1}]
    if {[$inst getOrient] in {R0 MX}} {
      set gap [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]]
    } else {
      set gap [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
    }
    foreach other [$block getInsts] {
      if {$other ne $inst && [[$other getMaster] isBlock] && [overlap $gap [corners [$other getBBox]]]} {
        miss "$name has [$other getName] in the [format %g $pin_gap] um gap at its pin edge"
        break
      }
    }
    # Cells are legal only in rows, so a gap without rows stays free of cells once they are legalized
    if {!$gap_holds_cells} {
      foreach row [$block getRows] {
        if {[overlap $gap [corners [$row getBBox]]]} {
          miss "$name has row [$row getName] in the [format %g $pin_gap] um gap at its pin edge"
          break
        }
      }
    }
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMax] > [$box xMin] - 2 * $dbu + 1 && [$row_box xMin] < [$box xMax] + 2 * $dbu - 1 &&
          [$row_box yMax] > [$box yMin] - 2 * $dbu + 1 && [$row_box yMin] < [$box yMax] + 2 * $dbu - 1} {
        miss "$name has row [$row getName] inside its 2 um halo"
        break
      }
    }
  }
}

# PARTITIONS
# The top places four partitions unrotated in one row, with channels of at most 12 um
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ldpc_partition"} {
    lappend partitions $inst
  }
}
if {$design eq "ldpc_top"} {
  if {[llength $partitions] != 4} {
    miss "[llength $partitions] partitions placed, not 4"
  }
  set lefts {}
  foreach inst $partitions {
    if {[$inst getOrient] ne "R0" || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
      miss "[$inst getName] is not fixed in R0"
    }
    lappend lefts [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin]]
  }
  set lefts [lsort -integer -index 0 $lefts]
  for {set index 1} {$index < [llength $lefts]} {incr index} {
    set channel [um [expr {[lindex $lefts $index 0] - [lindex $lefts [expr {$index - 1}] 1]}]]
    if {$channel > 12.0 || [lindex $lefts $index 2] != [lindex $lefts 0 2]} {
      miss "channel of [format %.3f $channel] um, or a partition out of the row, at partition $index"
    }
  }
}

set blocks [concat $rams $partitions]
foreach first $blocks {
  foreach second $blocks {
    if {$first ne $second && [overlap [corners [$first getBBox]] [corners [$second getBBox]]]} {
      miss "[$first getName] overlaps [$second getName]"
    }
  }
}

# PINS
foreach port [$block getBTerms] {
  set name [$port getName]
  foreach pin [$port getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {[$port getSigType] in {POWER GROUND}} {
        if {$layer ne $supply_layer} {
          miss "supply pin $name has a shape on $layer, not $supply_layer"
        }
        continue
      }
      set level [[$shape getTechLayer] getRoutingLevel]
      if {$level > [[[$block getTech] findLayer $top_layer] getRoutingLevel]} {
        miss "pin $name is on $layer, above $top_layer"
      }
      set edge ""
      if {[$shape yMax] == [$die yMax]} {
        set edge north
      } elseif {[$shape yMin] == [$die yMin]} {
        set edge south
      } elseif {[$shape xMin] == [$die xMin]} {
        set edge west
      } elseif {[$shape xMax] == [$die xMax]} {
        set edge east
      }
      foreach {pattern side} $pin_sides {
        if {[string match $pattern $name]} {
          if {$edge ne $side} {
            miss "pin $name is on the [expr {$edge eq {} ? {inside} : $edge}] edge, not $side"
          }
          break
        }
      }
    }
  }
}

# SUPPLY PINS
# Every cell's and macro's supply pin is on its own net, and the nets are block pins
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
      incr open_supplies
      if {$open_supplies <= 3} {
        miss "[$inst getName] has its [[$iterm getMTerm] getName] pin on no supply net"
      }
    }
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
    miss "supply net $name has no block pin"
  }
}

# ROUTING LAYERS
set top_level [[[$block getTech] findLayer $top_layer] getRoutingLevel]
if {[$block getMaxRoutingLayer] != $top_level} {
  miss "the routing layers end at level [$block getMaxRoutingLayer], not at $top_layer"
}

# SCAN
# Every flop but the reset synchronizers' is a scan flop, with its enable driven from scan_en through buffers only
foreach {port width} $scan_ports {
  set found 0
  foreach bterm [$block getBTerms] {
    if {[regexp "^${port}(\\\[\[0-9\]+\\\])?\$" [$bterm getName]]} {
      incr found
    }
  }
  if {$found != $width} {
    miss "$width bits of $port expected, $found found"
  }
}
proc driven_from_port {net port} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
set scan_flops 0
set stitched 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
    if {![driven_from_port [[$inst findITerm SE] getNet] scan_en]} {
      miss "[$inst getName] has its scan enable on another net than scan_en"
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      incr stitched
    }
  } elseif {[string match DFF* $master] && ![string match DFFASRHQNx1_* $master]} {
    miss "[$inst getName] is a $master, not a scan flop"
  }
}
# The chains are stitched by location after global placement, which comes with the clock tree milestone
if {$stitched} {
  miss "$stitched scan inputs are connected before the chains are stitched"
}

# RESULT
puts "floorplan check of $design: [format %.1f%% [expr {100 * $utilisation}]] utilisation, [llength $rams] SRAMs, $scan_flops scan flops"
if {[llength $misses]} {
  foreach text [lrange $misses 0 29] {
    puts "MISS $text"
  }
  error "[llength $misses] floorplan or scan targets missed"
}
puts "floorplan check passed"

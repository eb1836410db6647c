# SETUP REPAIR BY CELL SIZING ON THE EXTRACTED ROUTE (procedures of the top's second ECO round, eco_fix.tcl)
#
# The resizer's own setup repair replaces the extracted parasitics of every net that it touches by an estimate,
# and in run 21 that estimate was far from the route that the changed nets got: in the crowded band along the west
# edge, nets between hold buffers a few um apart read 1 to 2 fF on the placement estimate and 20 to 29 fF once
# routed (their routes wander round the crowded band), so the ECO's repairs read -33.2 ps on their own view and
# -109.9 ps on the extraction after them.
#
# Sizing a cell keeps every net with its pins, so each net keeps its extracted parasitics and the timing that
# decides each move is the extraction's, with the new cell's pin capacitances and drive. Here each failing setup
# endpoint, worst first, has the drivers along its worst path tried at every equivalent cell (same function and
# pins) that is not on the don't-use list. A size is kept only when it raises that endpoint's slack by at least
# 0.5 ps, does not make the total negative slack worse, and leaves the worst hold slack over all corners no lower
# than hold_floor (or than it was, if it was lower already). Cells that the repair changes are legalized and their
# nets routed again afterwards, as in the first round.

# Cells of the slow corner's libraries by family: the name without its drive strength and threshold flavour. Two
# cells of a family are taken as equivalent when their pin names and directions match.
proc size_setup_prepare {} {
  set ::size_setup_families {}
  foreach lib [get_libs *] {
    if {![string match *_SS_* [get_name $lib]]} {
      continue
    }
    foreach cell [get_lib_cells [get_name $lib]/*] {
      if {[regexp {^(.*?)(x[0-9]+f?|xp[0-9]+)_ASAP7_75t_(R|L|SL)$} [get_name $cell] -> family]} {
        dict lappend ::size_setup_families $family $cell
      }
    }
  }
  if {![dict size $::size_setup_families]} {
    error "size_setup: no slow-corner standard cell library is loaded"
  }
  set ::size_setup_dont_use [read_list $::tech/dont_use]
}

proc size_setup_signature {cell} {
  set pins {}
  foreach pin [get_lib_pins [get_name [get_property $cell library]]/[get_name $cell]/*] {
    lappend pins [list [get_name $pin] [get_property $pin direction]]
  }
  return [lsort $pins]
}

proc size_setup_equivalents {cell} {
  if {![regexp {^(.*?)(x[0-9]+f?|xp[0-9]+)_ASAP7_75t_(R|L|SL)$} [get_name $cell] -> family]
      || ![dict exists $::size_setup_families $family]} {
    return {}
  }
  set signature [size_setup_signature $cell]
  set cells {}
  foreach candidate [dict get $::size_setup_families $family] {
    if {[get_name $candidate] ne [get_name $cell] && [size_setup_allowed [get_name $candidate]]
        && [size_setup_signature $candidate] eq $signature} {
      lappend cells $candidate
    }
  }
  return $cells
}

proc size_setup_allowed {name} {
  foreach pattern $::size_setup_dont_use {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

# Worst hold slack over every corner
proc size_setup_hold {} {
  return [sta::worst_slack -min]
}

# Total negative setup slack, in ps
proc size_setup_tns {} {
  return [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
}

# The instances that drive the worst path to an endpoint pin, from its start to its end, without macros, the
# partition, clock gates and the cells that the flow keeps as they are (the port buffers)
proc size_setup_path_drivers {path_end} {
  set drivers {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set inst [get_cells -quiet -of_objects $pin]
    if {![llength $inst]} {
      continue
    }
    if {[[sta::sta_to_db_inst $inst] isDoNotTouch]} {
      continue
    }
    set cell [get_property $inst liberty_cell]
    set name [get_name $cell]
    if {[string match fakeram* $name] || [string match fakeregfile* $name] || $name eq "ldpc_partition"
        || [string match ICG* $name]} {
      continue
    }
    lappend drivers [get_full_name $inst]
  }
  return $drivers
}

# Size the drivers of failing setup paths on the current parasitics, until each endpoint reaches the target slack.
# Of the sizes that come within 1 ps of the best slack for a driver, the smallest is kept. Returns the resized
# instances with their old and new cells.
proc size_setup {target hold_floor max_endpoints} {
  set resized {}
  set endpoints 0
  set trials 0
  # Endpoints by name, since a path found before a cell is replaced no longer exists after it
  set end_pins {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $max_endpoints -endpoint_path_count 1 \
      -slack_max 0 -sort_by_slack] {
    lappend end_pins [get_full_name [$path_end pin]]
  }
  foreach end_pin $end_pins {
    set start_slack [get_property [sta::find_pin $end_pin] slack_max]
    if {$start_slack >= $target} {
      continue
    }
    incr endpoints
    set path_end [find_timing_paths -path_delay max -to [sta::find_pin $end_pin]]
    if {[llength $path_end] != 1} {
      error "size_setup: no path to $end_pin"
    }
    foreach name [size_setup_path_drivers $path_end] {
      set inst [sta::find_instance $name]
      set current [get_property $inst liberty_cell]
      set base_slack [get_property [sta::find_pin $end_pin] slack_max]
      if {$base_slack >= $target} {
        break
      }
      set base_tns [size_setup_tns]
      set floor [expr {min([size_setup_hold], $hold_floor)}]
      set results {}
      foreach candidate [size_setup_equivalents $current] {
        incr trials
        replace_cell $inst $candidate
        set slack [get_property [sta::find_pin $end_pin] slack_max]
        if {$slack > $base_slack + 0.5 && [size_setup_tns] >= $base_tns - 0.01 && [size_setup_hold] >= $floor} {
          lappend results [list $candidate $slack [get_property $candidate area]]
        }
      }
      set best_cell $current
      if {[llength $results]} {
        set best_slack [lindex [lsort -real -decreasing -index 1 $results] 0 1]
        set best_area Inf
        foreach result $results {
          lassign $result candidate slack area
          if {$slack >= $best_slack - 1.0 && $area < $best_area} {
            set best_cell $candidate
            set best_area $area
          }
        }
      }
      replace_cell $inst $best_cell
      if {[get_name $best_cell] ne [get_name $current]} {
        dict set resized $name [list [get_name $current] [get_name $best_cell]]
      }
    }
    puts [format "size_setup: %s %.1f -> %.1f ps" $end_pin $start_slack \
        [get_property [sta::find_pin $end_pin] slack_max]]
  }
  puts [format "size_setup: %d endpoints, %d trials, %d cells resized" $endpoints $trials [dict size $resized]]
  return $resized
}

# CELL PLACES
# A cell on a path that sizing left failing is moved to the median place of the other pins on its nets, when that
# shortens its nets by more than 10 um in half-perimeter. In run 21 the two wire buffers on the way from
# hard_out_ready to the skid register's clock gate sat 180 um round a 71 um span. A moved cell's nets are estimated
# again only by the route that follows, so the move is judged on length alone.
proc size_setup_pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Places of the pins of a net other than those of one instance
proc size_setup_net_places {net skip} {
  set places {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $skip} {
      lappend places [size_setup_pin_place $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $places
}

proc size_setup_half_perimeter {places} {
  set xs [lsort -integer [lmap place $places {lindex $place 0}]]
  set ys [lsort -integer [lmap place $places {lindex $place 1}]]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# Total half-perimeter of a cell's nets with the cell's pins at an offset from where they are
proc size_setup_cell_length {nets dx dy} {
  set length 0
  foreach item $nets {
    lassign $item places own
    lappend places [list [expr {[lindex $own 0] + $dx}] [expr {[lindex $own 1] + $dy}]]
    incr length [size_setup_half_perimeter $places]
  }
  return $length
}

proc move_path_cells {max_endpoints} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set moved {}
  set end_pins {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $max_endpoints -endpoint_path_count 1 \
      -slack_max 0 -sort_by_slack] {
    lappend end_pins [get_full_name [$path_end pin]]
  }
  foreach end_pin $end_pins {
    set path_end [find_timing_paths -path_delay max -to [sta::find_pin $end_pin]]
    foreach name [size_setup_path_drivers $path_end] {
      set inst [sta::sta_to_db_inst [sta::find_instance $name]]
      if {[dict exists $moved $name] || [[$inst getMaster] isSequential] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
      }
      set nets {}
      set all {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        set places [size_setup_net_places $net $inst]
        lappend nets [list $places [size_setup_pin_place $iterm]]
        lappend all {*}$places
      }
      if {![llength $all]} {
        continue
      }
      set location [$inst getLocation]
      set box [$inst getBBox]
      set middle [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      set xs [lsort -integer [lmap place $all {lindex $place 0}]]
      set ys [lsort -integer [lmap place $all {lindex $place 1}]]
      set dx [expr {[lindex $xs [expr {[llength $xs] / 2}]] - [lindex $middle 0]}]
      set dy [expr {[lindex $ys [expr {[llength $ys] / 2}]] - [lindex $middle 1]}]
      set before [size_setup_cell_length $nets 0 0]
      set after [size_setup_cell_length $nets $dx $dy]
      if {$before - $after <= 10 * $units} {
        continue
      }
      $inst setLocation [expr {[lindex $location 0] + $dx}] [expr {[lindex $location 1] + $dy}]
      $inst setPlacementStatus PLACED
      dict set moved $name [list [expr {double($before) / $units}] [expr {double($after) / $units}]]
      puts [format "move_path_cells: %s for %s, nets %.1f -> %.1f um" $name $end_pin \
          [expr {double($before) / $units}] [expr {double($after) / $units}]]
    }
  }
  return $moved
}

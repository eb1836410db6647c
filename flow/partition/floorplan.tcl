source flow/common/setup.tcl
set design ldpc_partition
set out $::env(OUT_DIR)

# NETLIST
read_lefs
read_libraries ss
read_verilog $::env(SYNTH_NETLIST)
link_design $design
source flow/common/scan_swap.tcl

# DIE AND ROWS
# The core holds the scan netlist and the SRAMs at 52% utilisation. Its shape keeps the top near 1.6:1 with
# four partitions in a row between the top's fixed bands, which take about 237 um of its height and 62 um of its
# width. That gives 4 w + 62 = 1.6 (237 + A / w) for the core width w and area A.
set utilisation 0.52
set area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {$area / $utilisation}]
set linear [expr {62.0 - 1.6 * 237.0}]
set core_width [expr {(-$linear + sqrt($linear * $linear + 16 * 1.6 * $core_area)) / 8}]

# The die width is a multiple of 1.728 um, so the top can place the block on every vertical track of M1 to M7,
# and the height a whole number of rows. The core is inset by 16 sites and 4 rows.
set die_width [expr {ceil(($core_width + 1.728) / 1.728) * 1.728}]
set die_height [expr {ceil(($core_area / $core_width + 2.16) / 0.27) * 0.27}]
set die [list 0 0 $die_width $die_height]
set core [list 0.864 1.08 [expr {$die_width - 0.864}] [expr {$die_height - 1.08}]]
puts [format "partition die %.3f x %.3f um for %.0f um2 of cells and SRAMs" $die_width $die_height $area]
initialize_floorplan -site asap7sc7p5t -die_area $die -core_area $core
source $platform/openRoad/make_tracks.tcl

# SRAM ROWS
# Posterior RAMs run along the north edge and check RAMs along the south edge, west to east in lane order.
# Each check-store plane serves every lane, so it sits in the middle of its row.
set posterior_order {0 1 2 6 3 4 5}
set check_order {0 1 2 6 7 3 4 5}
set gap 4.0
set group_count 4

proc find_rams {pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    error "expected $count SRAMs matching $pattern, found [llength $found]"
  }
  return [lsort -dictionary $found]
}
set posterior_rams [find_rams *posterior* 7]
set check_rams [find_rams *check* 8]

set site 0.054
set ram_width 8.36
set ram_height 33.6
lassign $core core_left core_bottom core_right core_top
set slot [expr {($core_right - $core_left) / $group_count}]

# Upright SRAMs have their M4 pins on tracks and their edge on a row at y = 2.16 k um, flipped ones at
# y = 1.08 + 2.16 k um
set north_y [expr {floor(($core_top - $ram_height) / 2.16) * 2.16}]
set south_y [expr {1.08 + ceil(($core_bottom - 1.08) / 2.16) * 2.16}]

proc on_site {x} {
  return [expr {$::core_left + round(($x - $::core_left) / $::site) * $::site}]
}

# Facing pairs share one pin gap. Orientations keep every SRAM's data pins toward the lanes, so the north row
# uses R0 and MY and the south row MX and R180.
proc place_row {names order y west_facing east_facing} {
  set placed 0
  for {set group 0} {$group < $::group_count} {incr group} {
    set center [expr {$::core_left + ($group + 0.5) * $::slot}]
    set members [lrange $order [expr {2 * $group}] [expr {2 * $group + 1}]]
    if {[llength $members] == 2} {
      set left [on_site [expr {$center - $::gap / 2 - $::ram_width}]]
      set right [on_site [expr {$center + $::gap / 2}]]
      place_macro -macro_name [lindex $names [lindex $members 0]] -location [list $left $y] -orientation $east_facing
      place_macro -macro_name [lindex $names [lindex $members 1]] -location [list $right $y] -orientation $west_facing
      set gap_box [list [expr {$left + $::ram_width}] $y $right [expr {$y + $::ram_height}]]
    } else {
      set right [on_site [expr {$center + $::gap / 2 - $::ram_width / 2}]]
      place_macro -macro_name [lindex $names [lindex $members 0]] -location [list $right $y] -orientation $west_facing
      set gap_box [list [expr {$right - $::gap}] $y $right [expr {$y + $::ram_height}]]
    }
    lappend ::pin_gaps $gap_box
    incr placed [llength $members]
  }
  if {$placed != [llength $names]} {
    error "placed $placed of [llength $names] SRAMs"
  }
}
set pin_gaps {}
place_row $posterior_rams $posterior_order $north_y R0 MY
place_row $check_rams $check_order $south_y MX R180

# KEEP-OUTS
# Each pin gap stays free of cells for the pin escapes, and rows stop 2 um short of every SRAM
set block [ord::get_db_block]
foreach box $pin_gaps {
  lassign $box x1 y1 x2 y2
  odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}
cut_rows -halo_width_x 2.0 -halo_width_y 2.0

# cut_rows sees only the SRAMs, so the rows that cross a pin gap lose their part inside it here
foreach box $pin_gaps {
  lassign $box x1 y1 x2 y2
  set gap_left [expr {round($x1 * $dbu)}]
  set gap_right [expr {round($x2 * $dbu)}]
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMax] <= round($y1 * $dbu) || [$bounds yMin] >= round($y2 * $dbu)} {
      continue
    }
    if {[$bounds xMax] <= $gap_left || [$bounds xMin] >= $gap_right} {
      continue
    }
    set name [$row getName]
    set row_site [$row getSite]
    set step [$row getSpacing]
    set orient [$row getOrient]
    set left [$bounds xMin]
    set right [$bounds xMax]
    set y [$bounds yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($gap_left - $left) / $step}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $row_site $left $y $orient HORIZONTAL $west_sites $step
    }
    set east_start [expr {$left + int(ceil(double($gap_right - $left) / $step)) * $step}]
    set east_sites [expr {($right - $east_start) / $step}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $row_site $east_start $y $orient HORIZONTAL $east_sites $step
    }
  }
}

# PINS
# Lane pins sit above or below their own lane on M5 tracks. The link pins take the tracks halfway between the
# lane pins in the middle of the north edge, and the soft reads enter from the south.
proc on_track {x} {
  return [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
}
proc pin_at {name x y} {
  place_pin -pin_name $name -layer M5 -location [list [on_track $x] $y] -pin_size {0.024 0.096} -force_to_die_boundary
}
set die_top [lindex $die 3]
set lanes 64
set lane_width [expr {($core_right - $core_left) / $lanes}]
set pitch [expr {$lane_width / 8}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set west [expr {$core_left + $lane * $lane_width}]
  for {set bit 0} {$bit < 4} {incr bit} {
    set index [expr {4 * $lane + $bit}]
    pin_at "prior_extrinsic\[$index\]" [expr {$west + (2 * $bit + 0.25) * $pitch}] $die_top
    pin_at "result_data\[$index\]" [expr {$west + (2 * $bit + 1.25) * $pitch}] $die_top
  }
  for {set bit 0} {$bit < 2} {incr bit} {
    pin_at "prior_soft\[[expr {2 * $lane + $bit}]\]" [expr {$west + (4 * $bit + 2) * $pitch}] 0
  }
}
set link_pins {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[regexp {^(ctl_|status_|fetch_|prior_valid|result_valid|result_row|result_segment|scan_|core_)} $name]} {
    lappend link_pins $name
  }
}
set x [expr {($core_left + $core_right - [llength $link_pins] * $pitch) / 2 + 0.75 * $pitch}]
foreach name [lsort -dictionary $link_pins] {
  pin_at $name $x $die_top
  set x [expr {$x + $pitch}]
}
foreach port [$block getBTerms] {
  if {[$port getFirstPinPlacementStatus] eq "NONE"} {
    error "pin [$port getName] has no place"
  }
}

# TAP CELLS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

write_db $out/floorplan.odb

# SOFT-INPUT CONTROL REGISTERS
# The soft-input packer belongs in the south band (Sangro-LDPC specification, Floorplan), and its port pins lie on
# the south edge between the middle channel SRAMs. Its control registers talk both to those pins and to the round
# sequencer in the crossbar band, north of the 190 um partition row. The timing-driven placement of run 25 put
# block_pending, soft_ready and load_complete in the crossbar band, so soft_in_valid, which arrives 450 ps into the
# cycle, crossed the partition row before reaching them (-33 to -57 ps at SS after the ECO), and the decode of the
# position registers that the sequencer read as load_active crossed it three times (-233 ps). load_active is now a
# register of its own, and the four registers are held in the south band at the pins' column during global
# placement, so that every path from the pins stays south of the partition row and each path to the sequencer
# crosses it once, from a register. They are released before legalization.
set anchor_names {block_pending_reg soft_ready_reg load_complete_reg load_active_reg}
set anchor_block [ord::get_db_block]
set anchor_dbu [$anchor_block getDbUnitsPerMicron]

# The column of the soft_in_ pins, and the south band between the channel SRAMs' north edge and the partition row
set anchor_pins {}
foreach bterm [$anchor_block getBTerms] {
  if {[string match soft_in_* [$bterm getName]]} {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend anchor_pins [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
if {[llength $anchor_pins] < 258} {
  error "soft-input anchor: found [llength $anchor_pins] soft_in_ pins"
}
set anchor_x [expr {([tcl::mathfunc::min {*}$anchor_pins] + [tcl::mathfunc::max {*}$anchor_pins]) / 2}]
set anchor_south 0
set anchor_north {}
foreach inst [$anchor_block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "fakeram7_256x256" && [string match u_channel_ram_* [$inst getName]]} {
    set anchor_south [expr {max($anchor_south, [[$inst getBBox] yMax])}]
  } elseif {[$master getName] eq "ldpc_partition"} {
    lappend anchor_north [[$inst getBBox] yMin]
  }
}
if {$anchor_south == 0 || [llength $anchor_north] != 4} {
  error "soft-input anchor: no channel SRAM or not four partitions"
}
set anchor_y [expr {($anchor_south + [tcl::mathfunc::min {*}$anchor_north]) / 2}]

# The row that holds the band's middle, and the registers side by side along it, centred on the pins' column
set anchor_row {}
foreach row [$anchor_block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= $anchor_y && $anchor_y < [$box yMax] && [$box xMin] <= $anchor_x && $anchor_x < [$box xMax]} {
    set anchor_row $row
  }
}
if {$anchor_row eq ""} {
  error "soft-input anchor: no row at the south band's middle"
}
set anchor_site [[$anchor_row getSite] getWidth]
set anchor_origin [lindex [$anchor_row getOrigin] 0]
set anchor_insts {}
set anchor_width 0
foreach name $anchor_names {
  set inst [$anchor_block findInst $name]
  if {$inst eq "NULL"} {
    error "soft-input anchor: no instance $name in the netlist"
  }
  lappend anchor_insts $inst
  incr anchor_width [[$inst getMaster] getWidth]
}
set anchor_left [expr {$anchor_x - $anchor_width / 2}]
set anchor_left [expr {$anchor_origin + (($anchor_left - $anchor_origin) / $anchor_site) * $anchor_site}]
foreach inst $anchor_insts {
  $inst setOrient [$anchor_row getOrient]
  $inst setLocation $anchor_left [[$anchor_row getBBox] yMin]
  $inst setPlacementStatus FIRM
  puts [format "soft-input anchor: %s at (%.3f, %.3f) um" [$inst getName] [expr {double($anchor_left) / $anchor_dbu}] \
    [expr {double([[$anchor_row getBBox] yMin]) / $anchor_dbu}]]
  incr anchor_left [[$inst getMaster] getWidth]
}

proc release_soft_input_anchor {} {
  foreach inst $::anchor_insts {
    $inst setPlacementStatus PLACED
  }
}

set tech_dir $::env(TECH_DIR)
set volts 0.7
set channel [open $::env(LIMITS)]
set text [read $channel]
close $channel
if {![regexp -line {^ir_drop_pct = ([0-9.]+)$} $text -> limit_pct]} {
  error "no ir_drop_pct in $::env(LIMITS)"
}
set macro_w {}
foreach {- name mw} [regexp -all -inline -line {^macro_mw\.(\S+) = ([0-9.]+)$} $text] {
  dict set macro_w $name [expr {$mw * 1e-3}]
}
set piece_um 5.4
set report $::env(REPORT)
set work [file rootname $report]
file mkdir $work

# The solver cannot take a master made in the same session, so the spread model is solved in a second session
# on a database written by the first
set phase $::env(PHASE)
if {$phase eq "lumped"} {
  read_db $::env(IN_DB)
} elseif {$phase eq "spread"} {
  read_db $work/spread.odb
} else {
  error "PHASE must be lumped or spread, not $phase"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LAYER RESISTANCE
# The technology set-up's per-layer values are in kohm per um at minimum width and kohm per cut, the units of the
# kit's Liberty. No Liberty is read here, so that the solver takes only the powers below, and the values go onto
# the layers as ohms per square and per cut.
set channel [open $tech_dir/layer_rc.tcl]
set layers 0
while {[gets $channel line] >= 0} {
  if {[regexp {^set_layer_rc -(layer|via) (\S+) -resistance (\S+)} $line -> kind name kohms]} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL" || ![string is double -strict $kohms]} {
      error "unreadable line in $tech_dir/layer_rc.tcl: $line"
    }
    if {$kind eq "layer"} {
      $layer setResistance [expr {1000.0 * $kohms * [$layer getWidth] / $dbu}]
    } else {
      $layer setResistance [expr {1000.0 * $kohms}]
    }
    incr layers
  }
}
close $channel
if {$layers != 17} {
  error "expected 9 metal and 8 via resistances in $tech_dir/layer_rc.tcl, found $layers"
}

# PARTITION POWER
# Each partition draws the power of its own sign-off run
set channel [open $::env(PARTITION_REPORT)]
set text [read $channel]
close $channel
if {![regexp {"power_mw"\s*:\s*([0-9.eE+-]+)} $text -> partition_mw]} {
  error "no power_mw figure in $::env(PARTITION_REPORT)"
}
set partition_w [expr {$partition_mw * 1e-3}]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ldpc_partition"} {
    lappend partitions $inst
  }
}
if {[llength $partitions] != 4} {
  error "expected four ldpc_partition instances, found [llength $partitions]"
}
foreach inst $partitions {
  set_pdnsim_inst_power -inst [$inst getName] -power $partition_w
}

# CELL POWER
# Sign-off's power of every other instance, from its table of the same layout
set powers {}
set channel [open $::env(POWER_TSV)]
gets $channel header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  error "unexpected header in $::env(POWER_TSV): $header"
}
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
    error "unreadable line in $::env(POWER_TSV): $line"
  }
  dict set powers [lindex $fields 0] [lindex $fields 5]
}
close $channel
set cell_w 0.0
set matched 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $powers $name]} {
    incr matched
    set watts [dict get $powers $name]
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_w $master]} {
      set watts [dict get $macro_w $master]
    }
    if {$watts > 0 && [[$inst getMaster] getName] ne "ldpc_partition"} {
      set_pdnsim_inst_power -inst [$inst getName] -power $watts
      set cell_w [expr {$cell_w + $watts}]
    }
  }
}
if {$matched != [dict size $powers]} {
  error "[expr {[dict size $powers] - $matched}] instances of the power table are not in $::env(IN_DB)"
}

# FEED POINTS
set channel [open $::env(SOURCES)]
set net ""
set feed_points {VDD {} VSS {}}
while {[gets $channel line] >= 0} {
  if {[regexp {^sources\.(VDD|VSS) = \[$} $line -> net]} {
    continue
  }
  if {$net eq ""} {
    continue
  }
  if {[string trim $line] eq "\]"} {
    set net ""
  } elseif {[regexp {^\s*\["M9", ([0-9.]+), ([0-9.]+)\],?$} $line -> x y]} {
    dict lappend feed_points $net $x $y
  } else {
    error "unreadable line in $::env(SOURCES): $line"
  }
}
close $channel
foreach net {VDD VSS} {
  set points [dict get $feed_points $net]
  if {[llength $points] == 0} {
    error "no M9 feed point for $net in $::env(SOURCES)"
  }
  set channel [open $work/$net.vsrc w]
  foreach {x y} $points {
    puts $channel "$x,$y,2.0,[expr {$net eq "VDD" ? $volts : 0.0}]"
  }
  close $channel
}
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0.0

# SPREAD PARTITION SUPPLY
# The solver puts an instance's current into one node for each supply pin, at the middle of the pin. A
# partition's pins are M6 straps across its whole width, so its whole current enters on one line down its middle,
# where the cells under the straps draw it all along them. This master cuts each strap into 5.4 um pins, a
# terminal each, so that the current enters evenly along the straps.
proc spread_master {master} {
  set spread [odb::dbMaster_create [$master getLib] [$master getName]_spread]
  $spread setWidth [$master getWidth]
  $spread setHeight [$master getHeight]
  $spread setType [$master getType]
  set piece [expr {round($::piece_um * $::dbu)}]
  set count 0
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        set horizontal [expr {$x2 - $x1 >= $y2 - $y1}]
        set start [expr {$horizontal ? $x1 : $y1}]
        set end [expr {$horizontal ? $x2 : $y2}]
        set pieces [expr {max(1, round(double($end - $start) / $piece))}]
        for {set index 0} {$index < $pieces} {incr index} {
          set low [expr {$start + ($end - $start) * $index / $pieces}]
          set high [expr {$start + ($end - $start) * ($index + 1) / $pieces}]
          set term [odb::dbMTerm_create $spread [$mterm getName]_$count INOUT $type]
          set pin [odb::dbMPin_create $term]
          if {$horizontal} {
            odb::dbBox_create $pin $layer $low $y1 $high $y2
          } else {
            odb::dbBox_create $pin $layer $x1 $low $x2 $high
          }
          incr count
        }
      }
    }
  }
  $spread setFrozen
  return [list $spread $count]
}

proc spread_partitions {} {
  lassign [spread_master [[lindex $::partitions 0] getMaster]] spread count
  foreach inst $::partitions {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type eq "POWER" || $type eq "GROUND"} {
        $iterm disconnect
      }
    }
    set copy [odb::dbInst_create $::block $spread [$inst getName]_supply]
    $copy setOrient [$inst getOrient]
    $copy setOrigin {*}[$inst getOrigin]
    $copy setPlacementStatus FIRM
    foreach iterm [$copy getITerms] {
      $iterm connect [$::block findNet [expr {[[$iterm getMTerm] getSigType] eq "POWER" ? "VDD" : "VSS"}]]
    }
    set box [$copy getBBox]
    set original [$inst getBBox]
    if {[$box xMin] != [$original xMin] || [$box yMin] != [$original yMin] || [$box xMax] != [$original xMax]
        || [$box yMax] != [$original yMax]} {
      error "[$copy getName] does not cover [$inst getName]"
    }
  }
  return $count
}

# SOLVE
# The partitions as placed, with each partition's current at the middle of its pins, then spread along them
proc solve {model} {
  set results {}
  foreach net {VDD VSS} {
    set csv $::work/$net.$model.csv
    file delete $csv
    analyze_power_grid -net $net -vsrc $::work/$net.vsrc -voltage_file $csv -allow_reuse
    if {![file exists $csv]} {
      error "analyze_power_grid wrote no $csv"
    }
    set channel [open $csv]
    gets $channel header
    if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
      error "unexpected header in $csv: $header"
    }
    set worst {}
    set worst_partition {}
    set rows 0
    while {[gets $channel line] >= 0} {
      set fields [split $line ,]
      if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
        error "unreadable line in $csv: $line"
      }
      lassign $fields inst - - x y voltage
      set drop [expr {$net eq "VDD" ? $::volts - $voltage : $voltage}]
      if {$worst eq "" || $drop > [lindex $worst 0]} {
        set worst [list $drop $inst $x $y]
      }
      if {[string match u_partition_? $inst] || [string match u_partition_?_supply $inst]} {
        if {$worst_partition eq "" || $drop > [lindex $worst_partition 0]} {
          set worst_partition [list $drop $inst $x $y]
        }
      }
      incr rows
    }
    close $channel
    if {$rows == 0 || $worst_partition eq ""} {
      error "$csv holds no instance or no partition"
    }
    dict set results $net [list $worst $worst_partition]
  }
  return $results
}

proc describe {entry} {
  lassign $entry drop inst x y
  format "%.2f%% (%.1f mV) at %s (%.1f, %.1f)" [expr {100.0 * $drop / $::volts}] [expr {1000.0 * $drop}] $inst $x $y
}

if {$phase eq "lumped"} {
  set channel [open $work/lumped.tcl w]
  puts $channel [list set lumped [solve lumped]]
  close $channel
  set pieces [spread_partitions]
  set channel [open $work/pieces.tcl w]
  puts $channel [list set pieces $pieces]
  close $channel
  file delete $work/spread.odb
  write_db $work/spread.odb
  exit
}
source $work/lumped.tcl
source $work/pieces.tcl
set copies 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ldpc_partition_spread"} {
    set_pdnsim_inst_power -inst [$inst getName] -power $partition_w
    incr copies
  }
}
if {$copies != 4} {
  error "expected four spread partition copies in $work/spread.odb, found $copies"
}
set spread [solve spread]

set lines {}
lappend lines "top static IR drop, $::env(IN_DB)"
lappend lines [format "power: cells %.1f mW (macros at %s), each of 4 partitions %.1f mW; feed points VDD %d, VSS %d" \
    [expr {$cell_w * 1e3}] [join [lmap {name watts} $macro_w {format "%s %.1f mW" $name [expr {$watts * 1e3}]}] ", "] $partition_mw [expr {[llength [dict get $feed_points VDD]] / 2}] [expr {[llength [dict get $feed_points VSS]] / 2}]]
lappend lines "partition supply: each strap in pins of $piece_um um ($pieces pins) in the spread model"
set failed 0
foreach net {VDD VSS} {
  lassign [dict get $lumped $net] worst worst_partition
  lappend lines "$net lumped  worst [describe $worst], at a partition [describe $worst_partition]"
  lassign [dict get $spread $net] worst worst_partition
  set verdict PASS
  if {100.0 * [lindex $worst 0] / $volts > $limit_pct} {
    set verdict FAIL
    set failed 1
  }
  lappend lines "$net spread  worst [describe $worst], at a partition [describe $worst_partition]\
      (at most $limit_pct%): $verdict"
}
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {$failed} {
  error "top IR drop over $limit_pct% with the partitions' current spread along their straps"
}

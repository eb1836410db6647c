# A partition's registers sit behind its own tree, whose mean insertion delay its hand-off views give, so its
# clock pin must be clocked that much ahead of the top's registers. Joined to the register tree, the pins missed
# that target by up to 241 ps, because the wire to them ran 100 to 300 um (run 10). Each pin therefore gets a
# branch of its own from the clock port, with a repeater every 100 um along the north strip and down to the pin.
# A branch to an outer partition takes about 0.7 ps a micron at SS over about 410 um, more than the register tree
# leaves, so delay stages go in ahead of the register tree first, until the registers' mean arrival is the latest
# branch's arrival plus the partition's delay. Each branch then gets delay stages at its start until its pin
# arrives at the target.
set channel [open $::env(BLOCK_VIEWS)/clock_latency.ss.txt]
set partition_latency [string trim [read $channel]]
close $channel
set partition_target [expr {$register_arrival - $partition_latency}]
puts $report [format "partition insertion delay %.1f ps, target %.1f ps" $partition_latency $partition_target]

set dbu [$block getDbUnitsPerMicron]
set repeater [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set delay_stage [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set clock_port [$block findBTerm core_clk]
set port_net [$clock_port getNet]
set port_box [$clock_port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set strip_y [expr {[[$block getCoreArea] yMax] - round(6.0 * $dbu)}]
set step [expr {round(100.0 * $dbu)}]

proc add_clock_buffer {master name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

# BRANCHES
set branches {}
foreach entry $partition_clocks {
  lassign $entry iterm
  set name [[$iterm getInst] getName]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set net [add_clock_buffer $repeater ${name}_branch_start $port_x $strip_y $port_net]
  set start_net $net
  set points {}
  set direction [expr {$pin_x > $port_x ? 1 : -1}]
  for {set x [expr {$port_x + $direction * $step}]} {$direction * ($pin_x - $x) > $step / 2} {incr x [expr {$direction * $step}]} {
    lappend points [list $x $strip_y]
  }
  for {set y [expr {$strip_y - $step}]} {$y - $pin_y > $step / 2} {incr y -$step} {
    lappend points [list $pin_x $y]
  }
  set index 0
  foreach point $points {
    set net [add_clock_buffer $repeater ${name}_branch_$index {*}$point $net]
    incr index
  }
  $iterm connect $net
  lappend branches [list $iterm $start_net [llength $points]]
}
detailed_placement
estimate_parasitics -placement

# TREE DELAY
set branch_starts {}
foreach branch $branches {
  lassign $branch iterm start_net
  lappend branch_starts [[[$start_net getFirstOutput] getInst] getName]
}
set tree_loads {}
foreach load [$port_net getITerms] {
  if {[lsearch -exact $branch_starts [[$load getInst] getName]] < 0} {
    lappend tree_loads $load
  }
}
set latest 0.0
foreach branch $branches {
  set latest [expr {max($latest, [pin_arrival [lindex $branch 0]])}]
}
set tree_stages 0
set first_mean [mean_clock_arrival core_clk ss]
while {$tree_stages < 20} {
  set mean [mean_clock_arrival core_clk ss]
  set stage_delay [expr {$tree_stages ? ($mean - $first_mean) / $tree_stages : 0.0}]
  if {$latest + $partition_latency - $mean < max(4.0, $stage_delay / 2)} {
    break
  }
  incr tree_stages
  set net [add_clock_buffer $repeater core_clk_tree_delay_$tree_stages $port_x $strip_y $port_net]
  foreach load $tree_loads {
    $load disconnect
    $load connect $net
  }
  set tree_loads [list [[$block findInst core_clk_tree_delay_$tree_stages] findITerm A]]
  estimate_parasitics -placement
}
set register_arrival [mean_clock_arrival core_clk ss]
set partition_target [expr {$register_arrival - $partition_latency}]
puts $report [format "latest branch %.1f ps, %d delay stages ahead of the register tree, registers' mean arrival %.1f ps, target %.1f ps" \
    $latest $tree_stages $register_arrival $partition_target]

# DELAY STAGES
# Stages go in one at a time at the branch's start, and a stage that leaves the pin further from its target than
# before comes out again. The first stage had been kept whenever the pin was 4 ps early, and at about 47 ps a stage
# put two partitions 42 and 45 ps late (early-view probe of the frozen RTL). The last stage's size is then chosen
# for the arrival nearest the target. They are legalized with the rest of the tree's repair.
set stage_masters {}
foreach size {2 3 4 5} {
  lappend stage_masters [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_L]
}
proc remove_stage {stage start_net} {
  set output [[$stage findITerm Y] getNet]
  foreach load [$output getITerms] {
    if {[$load getInst] ne $stage} {
      $load disconnect
      $load connect $start_net
    }
  }
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $output
}

foreach branch $branches {
  lassign $branch iterm start_net repeaters
  set name [[$iterm getInst] getName]
  set stages 0
  set last_stage ""
  while {$stages < 40} {
    set miss [expr {abs($partition_target - [pin_arrival $iterm])}]
    if {$miss < 4.0} {
      break
    }
    incr stages
    set loads [lsearch -all -inline -not -exact [$start_net getITerms] [$start_net getFirstOutput]]
    set net [add_clock_buffer $delay_stage ${name}_branch_delay_$stages $port_x $strip_y $start_net]
    foreach load $loads {
      $load disconnect
      $load connect $net
    }
    estimate_parasitics -placement
    if {abs($partition_target - [pin_arrival $iterm]) >= $miss} {
      remove_stage [$block findInst ${name}_branch_delay_$stages] $start_net
      incr stages -1
      estimate_parasitics -placement
      break
    }
    set last_stage [$block findInst ${name}_branch_delay_$stages]
  }
  if {$last_stage ne ""} {
    set best_master [$last_stage getMaster]
    set best_miss [expr {abs($partition_target - [pin_arrival $iterm])}]
    foreach master $stage_masters {
      $last_stage swapMaster $master
      estimate_parasitics -placement
      set miss [expr {abs($partition_target - [pin_arrival $iterm])}]
      if {$miss < $best_miss} {
        set best_master $master
        set best_miss $miss
      }
    }
    $last_stage swapMaster $best_master
    estimate_parasitics -placement
  }
  puts $report [format "%s: branch of %d repeaters and %d delay stages, arrival %.1f ps" $name $repeaters \
      $stages [pin_arrival $iterm]]
}

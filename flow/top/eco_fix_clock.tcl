# CLOCK NET SPLIT, the first session of the top's second ECO round (run from eco_fix.tcl)
#
# In run 21 the first round's clock session routed the top's nine clock nets over the slew margin again on M5 and
# up, and the worst of them kept its slew: 402.4 ps before and 402.2 ps after, at a leaf buffer of a crossbar
# write-buffer entry's gated tree (limit 320 ps). That net is driven by one BUFx24 at the entry's clock gate and
# runs to eleven leaf buffers spread 49 by 68 um to its west and south; its extraction holds 52 fF of wire and
# single resistances of up to 877 ohm, so its far loads sit behind the wire's resistance whatever the router
# picks. Here a clock net over the margin whose driver is a buffer gets a second driver of the same cell on the
# same input net: its loads are split in two along the longer side of their bounding box, at the median, and each
# driver is placed at the middle of its half's box. Both drivers stay at the same depth of the tree, so no leaf
# gains a stage. The new driver and the moved one are legalized with every other cell locked, and the input net
# and both halves are routed again, the other nets kept as they are.
source flow/common/setup.tcl
source flow/common/level.tcl
source flow/common/eco_setup.tcl

read_eco_corners
read_db $::env(IN_DB)
set block [ord::get_db_block]
read_spefs $out/eco.spef
read_built_constraints $design
source $tech/layer_rc.tcl

set report [open $out/reports/eco_fix_clock.txt w]
set limit [expr {$max_transition * (1 - $slew_margin / 100.0)}]
set split {}
foreach item [clock_net_slews] {
  lassign $item name slew pin
  if {$slew <= $limit} {
    break
  }
  set net [$block findNet $name]
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || [llength $loads] < 2} {
    puts $report [format "eco_fix clock: %s %.1f ps at %s, its driver is not a buffer, left as it is" $name \
        $slew $pin]
    continue
  }
  lappend split [list $net $driver $loads $slew $pin]
}

# The middle of the bounding box of a list of pins
proc box_middle {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [list [expr {([lindex $xs 0] + [lindex $xs end]) / 2}] [expr {([lindex $ys 0] + [lindex $ys end]) / 2}] \
      [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]]
}

proc pin_place {iterm axis} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [expr {$axis eq "x" ? $x : $y}]
}

# Place an instance with its middle at a point, on the row grid; legalization moves it to a free site
proc place_middle {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

set moved {}
set routed {}
foreach item $split {
  lassign $item net driver loads slew pin
  set inst [$driver getInst]
  set input [[$inst findITerm A] getNet]
  lassign [box_middle $loads] x y width height
  set axis [expr {$width >= $height ? "x" : "y"}]
  set sorted [lsort -real -index 1 [lmap iterm $loads {list $iterm [pin_place $iterm $axis]}]]
  set half [expr {[llength $sorted] / 2}]
  set first [lmap pair [lrange $sorted 0 [expr {$half - 1}]] {lindex $pair 0}]
  set second [lmap pair [lrange $sorted $half end] {lindex $pair 0}]

  set name [$inst getName]
  set clone [odb::dbInst_create $block [$inst getMaster] "${name}_split"]
  set half_net [odb::dbNet_create $block "[$net getName]_split"]
  $half_net setSigType CLOCK
  [$clone findITerm A] connect $input
  [$clone findITerm Y] connect $half_net
  foreach iterm $second {
    $iterm disconnect
    $iterm connect $half_net
  }
  lassign [box_middle $first] x1 y1
  lassign [box_middle $second] x2 y2
  place_middle $inst $x1 $y1
  place_middle $clone $x2 $y2
  lappend moved $inst $clone
  lappend routed [$input getName] [$net getName] [$half_net getName]
  puts $report [format "eco_fix clock: %s %.1f ps at %s: %d loads kept, %d moved to %s, split along %s" \
      [$net getName] $slew $pin [llength $first] [llength $second] [$clone getName] $axis]
}
set line [format "eco_fix clock: %d clock nets over %.0f ps split" [llength $split] $limit]
puts $line
puts $report $line

if {[llength $split]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $moved && [$inst getPlacementStatus] eq "PLACED"} {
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
  foreach inst $moved {
    puts $report "eco_fix clock: [$inst getName] at [$inst getLocation]"
  }

  # Global route of these nets alone, on the clock layers, and their detailed route among the routed nets
  set_routing_layers -signal M2-$top_layer -clock M5-$top_layer
  foreach name [lsort -unique $routed] {
    destroy_wire [$block findNet $name]
  }
  # The net objects themselves, since a name with escaped brackets read as a pattern finds no net. The first
  # round's clock session passed names, and eight of its nine nets were not found (STA-0361).
  set nets {}
  foreach name [lsort -unique $routed] {
    set net [sta::find_net $name]
    if {$net eq "NULL"} {
      error "eco_fix clock: no net $name"
    }
    lappend nets $net
  }
  set_nets_to_route $nets
  global_route -allow_congestion
  route_unrouted_nets $out/reports/eco_fix_clock_drc.rpt
  set violations [detailed_route_num_drvs]
  puts $report "eco_fix clock: detailed route $violations violations after the last iteration"
  close $report
  if {$violations > 0} {
    error "eco_fix clock: $violations routing violations left, see $out/reports/eco_fix_clock_drc.rpt"
  }
  if {![design_is_routed -verbose]} {
    error "eco_fix clock: nets left unrouted"
  }
  write_db $out/eco_fix_clock.odb
} else {
  close $report
}

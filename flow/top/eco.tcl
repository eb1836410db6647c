# TOP ECO
# The common ECO stage (flow/common/eco.tcl), with one addition for the top. In run 20's trial the ECO's setup
# repair on the extraction stopped the stage with RSZ-0074 ("Failed to build tree from global routes for pin
# 'place50151/Y' and net 'net50151': found route to 1 pins, expected 2"), after 37 minutes, on a three-pin net
# whose guides cover all its pins: the repair's rebuffering found no route between a driver and a load in one
# global-route cell. A repair that stops so is run again from where it stopped without buffering moves (sizing,
# threshold swaps, pin swaps and cloning stay), and the log says so. Any other error still stops the stage.
rename repair_timing eco_repair_timing_tool
proc repair_timing {args} {
  if {[catch {uplevel 1 [list eco_repair_timing_tool {*}$args]} error]} {
    if {![string match *RSZ-0074* $error] || "-skip_buffering" in $args} {
      error $error
    }
    puts "eco: repair_timing $args stopped on RSZ-0074; repeated with -skip_buffering"
    uplevel 1 [list eco_repair_timing_tool {*}$args -skip_buffering]
  }
}

source flow/common/eco.tcl

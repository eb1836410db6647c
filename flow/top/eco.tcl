# TOP ECO
# The common ECO stage (flow/common/eco.tcl), with one addition for the top. Its timing repair runs inside an
# incremental global route, from which the resizer estimates the nets that it changes. In run 20 the top's setup
# repair on the extraction stopped the stage with RSZ-0074 twice: in the trial on a net that it had not changed
# ("Failed to build tree from global routes for pin 'place50151/Y' and net 'net50151': found route to 1 pins,
# expected 2", all three pins inside the net's guides), and in the main build on a buffer that its own first
# moves had put in ('rebuffer69383/Y', "found route to 1 pins, expected 3"). A repeat with -skip_buffering
# stopped on the same net at once, since the net's route stays as it was. So a repair that stops on RSZ-0074 now
# closes the incremental route, which routes the changed nets again, opens it again and repeats; the third try
# leaves the buffering moves out. Each try is written to the log, and any other error still stops the stage.
rename repair_timing eco_repair_timing_tool
proc repair_timing {args} {
  foreach extra {{} {} {-skip_buffering}} {
    if {![catch {uplevel 1 [list eco_repair_timing_tool {*}$args {*}$extra]} error]} {
      return
    }
    if {![string match *RSZ-0074* $error]} {
      error $error
    }
    puts "eco: repair_timing $args $extra stopped on RSZ-0074; the incremental route is closed and opened again"
    global_route -end_incremental -allow_congestion
    global_route -start_incremental
  }
  error "eco: repair_timing $args stopped on RSZ-0074 three times"
}

source flow/common/eco.tcl

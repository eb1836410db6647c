# TOP ECO
# The common ECO stage (flow/common/eco.tcl), with one addition for the top. Its timing repair runs inside an
# incremental global route, from which the resizer estimates the nets that it changes. In run 20 the top's setup
# repair on the extraction stopped the stage with RSZ-0074: in the trial on a placement buffer's net
# ("Failed to build tree from global routes for pin 'place50151/Y' and net 'net50151': found route to 1 pins,
# expected 2", its pins in two global-route cells), and in the main build on a buffer that the repair's own first
# moves had put in ('rebuffer69383/Y', "found route to 1 pins, expected 3"). Neither a repeat without buffering
# moves nor a repeat after closing and opening the incremental route got past the same net. So a repair that
# stops on RSZ-0074 at a buffer's output now takes that buffer out (the buffer's input net takes its loads, and
# logic is unchanged) and repeats, up to ten times, each written to the log. Any other error, and RSZ-0074 at a
# pin that is not a buffer's output, still stop the stage.
rename repair_timing eco_repair_timing_tool
proc repair_timing {args} {
  for {set try 1} {$try <= 10} {incr try} {
    utl::teeStringBegin
    set failed [catch {uplevel 1 [list eco_repair_timing_tool {*}$args]} error]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![string match *RSZ-0074* $error]
        || ![regexp {RSZ-0074\] Failed to build tree from global routes for pin '([^']+)/Y'} $text -> name]} {
      error $error
    }
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
      error "eco: RSZ-0074 at $name, which is not a buffer"
    }
    puts "eco: repair_timing $args stopped on RSZ-0074 at $name/Y; the buffer is taken out and the repair repeated"
    set cells [get_cells $name]
    if {[llength $cells] != 1} {
      error "eco: RSZ-0074 at $name, found [llength $cells] cells of that name"
    }
    remove_buffers $cells
  }
  error "eco: repair_timing $args stopped on RSZ-0074 ten times"
}

source flow/common/eco.tcl

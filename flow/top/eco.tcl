# TOP ECO
# The common ECO stage (flow/common/eco.tcl), with one change for the top: the parasitics from which its timing
# repair estimates the nets that it changes.
#
# On a routed database the tool's repair_timing takes the detailed route as its parasitics source, and its
# rebuffering then builds each net's tree from the global route that the incremental route loads from the
# database's guides. In run 20 the top's setup repair on the extraction stopped the stage with RSZ-0074 ("Failed to
# build tree from global routes"): in the trial on a placement buffer's net ('place50151/Y', found route to 1 pins,
# expected 2, its pins in two global-route cells), and in the main build on a buffer that the repair's own first
# moves had put in ('rebuffer69383/Y', found route to 1 pins, expected 3). A repeat without buffering moves, a
# repeat after closing and opening the incremental route, and taking out the buffer at which it stopped did not get
# past it (the last was started at the session's end and its result was lost with the machine).
#
# So here the repair runs with placement parasitics as its source: the nets that it changes are estimated along
# Steiner trees with the technology set-up's fitted per-layer R and C, and rebuffering builds its trees the same
# way, never from the guides. Every net that it leaves as it was keeps its extracted parasitics. The stage's
# figures after the repair come from a new extraction of the routed result, as before.
#
# If a repair still stops on RSZ-0074 at a buffer's output, that buffer is taken out (its input net takes its
# loads, and logic is unchanged) and the repair repeated, up to ten times, each written to the log. Any other error,
# and RSZ-0074 at a pin that is not a buffer's output, still stop the stage.
rename repair_timing eco_repair_timing_tool

# One repair with placement parasitics as its source. The tool's repair_timing sets the source to the detailed
# route whenever design_is_routed answers true, so that answer is false for the length of the call only.
proc eco_repair_on_placement_parasitics {arguments} {
  rename design_is_routed eco_design_is_routed
  proc design_is_routed {args} {
    return 0
  }
  est::set_parasitics_src placement
  set failed [catch {uplevel 2 [list eco_repair_timing_tool {*}$arguments]} error options]
  rename design_is_routed {}
  rename eco_design_is_routed design_is_routed
  return -options $options $error
}

# The setup repair takes out no buffer. Taking one out joins two nets, and the incremental route then joins their
# global routes, which it loads from the guides: in run 21 the first such move stopped the stage with GRT-0703 ("No
# segment was found in the routing that connects to the pin position"), before the repair's first pass ended.
proc repair_timing {args} {
  if {"-setup" in $args && "-skip_buffer_removal" ni $args} {
    lappend args -skip_buffer_removal
  }
  for {set try 1} {$try <= 10} {incr try} {
    utl::teeStringBegin
    set failed [catch {eco_repair_on_placement_parasitics $args} error]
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

# Procedures of the ECO stage's two sessions: the clock net slew repair (eco_clock.tcl) and the timing repair
# (eco.tcl)

# All three corners, since sign-off judges hold at TT as well as at FF
proc read_eco_corners {} {
  define_corners ss tt ff
  foreach corner {ss tt ff} {
    foreach lib [read_list $::tech/libs.$corner] {
      read_liberty -corner $corner $lib
    }
    if {[info exists ::env(BLOCK_VIEWS)]} {
      read_liberty -corner $corner $::env(BLOCK_VIEWS)/ldpc_partition.$corner.lib
    }
  }
}

# Extraction rewrites the wires that it reads, and on the partition's route.odb it dropped all 144,161 patch
# shapes. It runs in a session of its own on the written database, and this session reads its SPEF. A script on
# openroad's standard input goes on after an error and exits with 0, so the script exits with 1 itself.
proc extract_spef {db spef} {
  file delete $spef
  set script "if {\[catch {
    read_db $db
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
  } error\]} {
    puts stderr \$error
    exit 1
  }
  "
  exec openroad -exit -no_init -threads $::env(FLOW_THREADS) << $script >@ stdout 2>@ stderr
  if {![file exists $spef]} {
    error "extraction of $db wrote no $spef"
  }
}

proc read_spefs {spef} {
  foreach corner {ss tt ff} {
    read_spef -corner $corner $spef
  }
}

# The cell libraries' default_max_transition, which sign-off checks at every pin, in ps
set max_transition 320

# The worst slew at the loads of each clock net that CTS made, over all corners: a list of {net slew pin}, worst
# first
proc clock_net_slews {} {
  set slews {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set worst {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set name [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]
      set slew [get_property [get_pins $name] slew_max]
      if {$worst eq "" || $slew > [lindex $worst 1]} {
        set worst [list [$net getName] $slew $name]
      }
    }
    if {$worst ne ""} {
      lappend slews $worst
    }
  }
  return [lsort -real -decreasing -index 1 $slews]
}

proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Detailed route of the nets without wires, along their guides, with the routed nets kept as they are. A pin for
# which the router finds no access point (DRT-1231) can lie on a net that was not changed: that net loses its
# wires too, and the route runs again, three times at most.
proc route_unrouted_nets {drc_report} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    } message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set blocked [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {$attempt == 3 || ![llength $blocked]} {
      error "detailed route: $message"
    }
    foreach {match pin} $blocked {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]] eq "NULL"} {
        error "detailed route: no pin $pin to clear"
      }
      puts "eco: $pin has no access point, [[$iterm getNet] getName] routed again"
      destroy_wire [$iterm getNet]
    }
  }
}

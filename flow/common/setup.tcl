source flow/common/lists.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set tech $::env(TECH_DIR)
set_thread_count $::env(FLOW_THREADS)
source $tech/stage_margins.tcl
suppress_message STA 1212

# Liberty of one corner: the standard cells first, so that the SDC's units are ps and fF
proc read_libraries {corner} {
  foreach lib [read_list $::tech/libs.$corner] {
    read_liberty $lib
  }
}

proc read_lefs {} {
  foreach lef [read_list $::tech/lefs] {
    read_lef $lef
  }
}

proc set_dont_use_cells {} {
  set_dont_use [read_list $::tech/dont_use]
}

# Hold repair with the hold-fix cells alone (the technology set-up's hold_cells): every other buffer, delay cells
# included, is marked don't-use for the length of the call, and the don't-use list is set again afterwards. The
# arguments are those of repair_timing -hold. Seen to fail with a hold_cells list that names no cell of the
# libraries read.
proc repair_hold_with_list {args} {
  set hold_names [read_list $::tech/hold_cells]
  set others {}
  set found 0
  foreach cell [get_lib_cells */*] {
    if {![$cell is_buffer]} {
      continue
    }
    if {[get_name $cell] in $hold_names} {
      incr found
    } else {
      lappend others $cell
    }
  }
  if {$found == 0} {
    error "repair_hold_with_list: no buffer of the libraries read is on the hold-fix list ($hold_names)"
  }
  puts "repair_hold_with_list: [llength $others] other buffers are don't-use during the repair"
  set_dont_use $others
  set failed [catch {repair_timing -hold {*}$args} result options]
  unset_dont_use $others
  set_dont_use_cells
  return -options $options $result
}

# An SDC that names an object that does not exist stops the stage, as an error would. Seen to fail with a
# set_false_path from a pin that does not exist appended to a copy of the partition's SDC (STA-0363).
proc read_constraints {path} {
  utl::teeStringBegin
  read_sdc $path
  set text [utl::teeStringEnd]
  if {[regexp {\[WARNING STA-[0-9]+\][^\n]*} $text warning]} {
    error "$path: $warning"
  }
}

# check_setup must find nothing but the excused items, each given as {kind pattern}. A scan input that nothing
# drives yet is always excused, since the chains are stitched after global placement. Seen to fail with the
# output delays removed from a copy of the partition's SDC (570 outputs missing set_output_delay).
proc check_constraints {{excused {}}} {
  utl::redirectStringBegin
  check_setup -verbose
  set text [utl::redirectStringEnd]
  set findings {}
  set skipped 0
  set kind ""
  foreach line [split $text \n] {
    if {[regexp {^Warning: There (?:is|are) [0-9]+ (.*)\.$} $line -> kind]} {
      continue
    }
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    set known [expr {$kind eq "unconstrained endpoints" && [string match */SI $name] && [[sta::find_pin $name] net] eq "NULL"}]
    foreach item $excused {
      lassign $item excused_kind pattern
      if {$kind eq $excused_kind && [string match $pattern $name]} {
        set known 1
      }
    }
    if {$known} {
      incr skipped
    } else {
      lappend findings "$kind: $name"
    }
  }
  if {[llength $findings]} {
    error "check_setup found [llength $findings] problems, the first: [lindex $findings 0]"
  }
  puts "check_setup: clean but for $skipped excused items"
}

# Slow and fast corners in one session, for repair after the clock tree. The top also reads the partition's
# views of both corners.
proc read_corners {} {
  define_corners ss ff
  foreach corner {ss ff} {
    foreach lib [read_list $::tech/libs.$corner] {
      read_liberty -corner $corner $lib
    }
    if {[info exists ::env(BLOCK_VIEWS)]} {
      read_liberty -corner $corner $::env(BLOCK_VIEWS)/ldpc_partition.$corner.lib
    }
  }
}

# The constraints once the tree is built: propagated clocks, and port budgets that count from the tree's mean
# arrival. scan_en is left free, as in placement, so that the shift paths get hold repair too.
proc read_built_constraints {design} {
  set ::clock_tree_built 1
  read_constraints constraints/$design.func.sdc
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

# Setup and hold at each corner, as one line for the log and the stage's summary
proc report_corners {stage path} {
  set channel [open $path w]
  foreach corner {ss ff} {
    set setup [sta::worst_slack -corner $corner -max]
    set hold [sta::worst_slack -corner $corner -min]
    set line [format "%s %s: setup WNS %.1f ps, hold WNS %.1f ps" $stage $corner $setup $hold]
    puts $line
    puts $channel $line
  }
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  puts $channel [format "setup TNS %.1f ps, failing setup endpoints %d, failing hold endpoints %d" $tns \
      [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
  close $channel
}

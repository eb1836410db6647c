source flow/common/setup.tcl
set design $::env(DESIGN)
set mode $::env(MODE)
set report $::env(REPORT)

read_libraries ss
foreach lib [split [string trim [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}]]] {
  read_liberty $lib
}
read_db $::env(IN_DB)
read_constraints constraints/$design.$mode.sdc
source $tech/layer_rc.tcl
estimate_parasitics -placement

# SUMMARY
# Times are in ps, the SDC's unit
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set failing [sta::endpoint_violation_count max]
set channel [open $report w]
puts $channel "$design $mode: SS corner, placement parasitics, ideal clocks"
puts $channel [format "WNS %.1f ps  TNS %.1f ps  failing endpoints %d" $wns $tns $failing]
close $channel
puts [format "%s %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $design $mode $wns $tns $failing]

# PATHS
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay max -format end -group_path_count 200 -digits 1 >> $report

# VT SHARE
set counts {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match TAPCELL* $master] && [regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    dict incr counts $flavour
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set channel [open $report a]
puts $channel [format "cells by Vt: LVT %d, RVT %d, SLVT %d (%.1f%% SLVT)" \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / max($total, 1)}]]
close $channel

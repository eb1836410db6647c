# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# MODE
# Shift mode holds the scan enable of every scan flop high. The case analysis is set on the flops' SE pins, not on
# the scan_en port: scan_en is also the test enable of every clock gate, and OpenSTA passes no clock edge through a
# gate whose test enable is held constant, which would leave every register behind a gate untimed. So the gates
# pass the clock, the chain links behind them are timed, and scan_en stays a timed input to the gates' test
# enables. A netlist without scan flops (synthesis, before the scan swap) gets no case analysis here.
set scan_enables {}
foreach flop [get_cells -hierarchical -filter "ref_name =~ SDF*"] {
  lappend scan_enables [get_full_name $flop]/SE
}
if {[llength $scan_enables]} {
  set_case_analysis 1 [get_pins $scan_enables]
}

# ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# CORE_CLK PORTS
# The functional budgets stay as in functional mode, well inside the shift cycle
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set inputs [get_ports {core_rst_n ctl_* prior_*}]
set outputs [get_ports {status_* fetch_* result_*}]
set_input_delay {*}$outside -max 555 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 555 $outputs
set_output_delay {*}$outside -min 0 $outputs

# SCAN PORTS
# The tester gets 40% of the shift cycle on each side of the chains
set_input_delay {*}$outside -max 4000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

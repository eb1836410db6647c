# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 300 [get_clocks {core_clk fabric_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]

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
# The functional budgets stay as in functional mode, well inside the shift cycle.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set soft_inputs [get_ports {soft_in_valid soft_in_data*}]
set_input_delay {*}$core -max 450 $soft_inputs
set_input_delay {*}$core -min 0 $soft_inputs
set_output_delay {*}$core -max 450 [get_ports soft_in_ready]
set_output_delay {*}$core -min 0 [get_ports soft_in_ready]
set_input_delay {*}$core -max 560 [get_ports hard_out_ready]
set_input_delay {*}$core -min 0 [get_ports hard_out_ready]
set hard_outputs [get_ports {hard_out_valid hard_out_data*}]
set_output_delay {*}$core -max 560 $hard_outputs
set_output_delay {*}$core -min 0 $hard_outputs

# FABRIC_CLK PORTS
set fabric [at_mean_arrival fabric_clk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* irq}]
set_input_delay {*}$fabric -max 1100 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1100 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs
set_input_delay {*}$fabric -max 1350 [get_ports pass_in_*]
set_input_delay {*}$fabric -min 0 [get_ports pass_in_*]
set_output_delay {*}$fabric -max 1250 [get_ports pass_out_*]
set_output_delay {*}$fabric -min 0 [get_ports pass_out_*]

# SCAN PORTS
# The tester gets 40% of the shift cycle on each side of the chains. Chain 19 holds the fabric flops.
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$core -max 4000 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 4000 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$fabric -max 4000 [get_ports {scan_in[19]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$fabric -max 4000 [get_ports {scan_out[19]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[19]}]

# RESETS
# The raw resets are asynchronous. Each reaches its reset synchronizer and gates the ready or valid outputs of its
# domain. The bound is one functional period of the domain and counts the output's external delay, so a gated
# output falls within the cycle that a register of the domain would have.
set_max_delay 1111 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n] ;# asynchronous assertion has no hold relation to any clock
set_max_delay 2500 -ignore_clock_latency -from [get_ports fabric_rst_n]
set_false_path -hold -from [get_ports fabric_rst_n] ;# asynchronous assertion has no hold relation to any clock

# CROSSINGS
# The crossings keep their functional bound, since both clocks run at the shift rate and stay asynchronous.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk] ;# the clocks are asynchronous
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk] ;# the clocks are asynchronous

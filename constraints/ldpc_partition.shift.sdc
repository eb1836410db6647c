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
# Shift mode holds the scan enable high, which also opens every clock gate
set_case_analysis 1 [get_ports scan_en]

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

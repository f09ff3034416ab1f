# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# OCV DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only (0.7 V, 25 C), so their own delays carry twice the design derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x256 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x256 */fakeram_256x64}]

# TEST CONTROLS
# Shift mode holds the scan enable and the test mode high, so every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# CORE CLOCK PORTS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set core_in [get_ports {cap_tdata[*] cap_tvalid cap_tlast cap_tuser coef_tready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_out [get_ports {cap_tready coef_tdata[*] coef_tvalid coef_tlast coef_tuser done irq scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 5000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 5000 $core_out
set_output_delay {*}$core -min 0 $core_out
set_input_delay {*}$core 0 [get_ports {scan_en test_mode}]

# APB CLOCK PORTS
set apb [at_mean_arrival pclk]

set apb_in [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*] scan_in[7]}]
set apb_out [get_ports {apb_rdata[*] apb_ready apb_slverr scan_out[7]}]
set_input_delay {*}$apb -max 5000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 5000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# RESETS
# Both resets stay asynchronous inputs in shift mode, where the test mode bypasses their synchronizers. As in
# functional mode they keep a bound of one core period and drop their hold check.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports presetn]
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK DOMAIN CROSSINGS
# The tester runs both clocks, but no chain crosses between them, so the functional crossings keep the bound of
# functional mode and drop their hold check.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

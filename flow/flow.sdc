source $::env(PROJECT_DIR)/constraints/func.sdc

# The flow has one mode. Freeing the test controls lets it time and hold-repair the shift paths (QN to SI) and the test
# multiplexers as well, which sign-off then holds by case analysis in each mode.
unset_case_analysis [get_ports {scan_en test_mode}]

# HOLD MARGINS
# The flow's hold at global route read up to 17 ps better than sign-off's extraction at SRAM inputs and up to 24 ps
# better at input ports, against 11 ps register to register (R09, fast corner). Both classes get more margin than
# HOLD_SLACK_MARGIN gives: a larger hold uncertainty at the SRAM clock pins and a negative minimum input delay.
set_clock_uncertainty -hold 20 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "name == clk"]
set_input_delay {*}$core -min -20 [concat $capture_in [get_ports coef_tready] $core_scan_in]
set_input_delay {*}$apb -min -20 $apb_in

# FANOUT
# One repair buffer drove 90 loads and broke the slew limit at the fast corner after extraction (R09).
set_max_fanout 48 [current_design]

source $::env(PROJECT_DIR)/constraints/func.sdc

# The flow has one mode. Freeing the test controls lets it time and hold-repair the shift paths (QN to SI) and the test
# multiplexers as well, which sign-off then holds by case analysis in each mode.
unset_case_analysis [get_ports {scan_en test_mode}]

# The low-power derivative's hold ECO: the compact derivative's (flow/compact/hold_eco.tcl, which runs flow/eco.tcl
# from the clock round's database), whose detailed route is tried again after DRT-1231 as flow/lp/route_retry.tcl
# says. Both files enter the stage key (ECO_SOURCES).
set route_strip_file $::env(RESULTS_DIR)/5_4_eco_strip.txt
source $::env(PROJECT_DIR)/flow/lp/route_retry.tcl
source $::env(PROJECT_DIR)/flow/compact/hold_eco.tcl

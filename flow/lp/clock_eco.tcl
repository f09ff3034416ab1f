# The low-power derivative's clock round: the compact derivative's (flow/compact/clock_eco.tcl), with its detailed
# route run again after DRT-1231 as flow/lp/route_retry.tcl says. Both files enter the stage key (ECO_SOURCES).
source $::env(PROJECT_DIR)/flow/lp/route_retry.tcl
source $::env(PROJECT_DIR)/flow/compact/clock_eco.tcl

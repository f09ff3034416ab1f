# The flow's last hold view: the global-route database and its estimate, at the fast corner.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
estimate_parasitics -global_routing
set ::env(HOLD_SCENE) fast
source $::env(PROJECT_DIR)/scripts/hold_by_class.tcl

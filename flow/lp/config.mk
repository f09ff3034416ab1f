# Settings that are not given here are the compact derivative's. The stage keys read the sections of all three files.
include $(PROJECT_DIR)/flow/compact/config.mk

# TIMING
export SDC_FILE = $(PROJECT_DIR)/flow/lp/flow.sdc

# CLOCK TREE
# Release 1.0's hooks with flow/lp/clock_tree.patch, copied and patched into build/lp by make.
export PRE_CTS_TCL = $(PROJECT_DIR)/build/lp/flow/clock_trunk.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/build/lp/flow/clock_leaves.tcl

# PLACEMENT
# The resizer's repair put one wire buffer of a net that crosses the Q row inside u_mem_q1, 25 um from the nearest
# free row, beyond the detailed placer's default reach of 500 sites and 100 rows, and legalization failed (L1). A
# reach twice that takes it out of the macro.
export DETAIL_PLACEMENT_ARGS = -max_displacement {1000 200}
# In L2 the repairs' estimate read up to 15% less slew on lane nets than the ECO's extraction after routing (332 ps
# at SS against the limit of 320), so they leave three tenths of the limit where release 1.0 left one.
export SLEW_MARGIN = 30

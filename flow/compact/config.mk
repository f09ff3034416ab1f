# Settings that are not given here are release 1.0's. The stage keys read the sections of both files.
include $(PROJECT_DIR)/flow/config.mk

# FLOORPLAN
# A 3:2 die of 43,953 um2 (at most 44,000), on the 0.54 um row-pair grid, from flow/die_size.py on the patched
# synthesis with --max-area 44000: 67.0% starting utilization. The derivation is in doc/physical.rst (Compact
# derivative).
export DIE_AREA  = 0 0 256.77 171.18
export CORE_AREA = 2.16 2.16 254.61 169.02
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/compact/macros.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/compact/pins.tcl

# PLACEMENT
# The cells fill 58% of the free rows (the placer's minimum feasible density), against 40% in release 1.0. At 0.66
# the conversion spread into the channel of u_mem_q0 and u_mem_q1 and 1.2% of the routing tiles overflowed in the
# placer's estimate; at 0.72 it stayed in the capture gap and 0.88% overflowed.
export PLACE_DENSITY = 0.72

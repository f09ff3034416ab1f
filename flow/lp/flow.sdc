source $::env(PROJECT_DIR)/flow/flow.sdc

# FANOUT
# The global route's repair split the scan enable in the lanes into BUFx2 drivers of 48 loads, which read 443 ps of
# slew at SS after extraction against the limit of 320 (L2). The repair now splits at 24 loads, the bound that the
# lane and sequencer registers are held to already.
set_max_fanout 24 [current_design]

include = "signoff/dpd_adapter.limits.toml"
design = "design.json"
# Flat gate-level runs of about 100,000 cells take several times the default time-outs.
patience = 4

[files]
synth = "build/flow/results/asap7/dpd_adapter/base/1_2_yosys.v"
odb = "build/flow/results/asap7/dpd_adapter/base/6_final.odb"
gds = "build/flow/results/asap7/dpd_adapter/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# PORTS
# Budgets that the locked limits leave to the project: drivers and loads, the scan ports, and every port in shift mode.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["apb_rdata[16]", "apb_rdata[17]", "apb_rdata[18]", "apb_rdata[19]", "apb_rdata[20]", "apb_rdata[21]", "apb_rdata[22]", "apb_rdata[23]", "apb_rdata[24]", "apb_rdata[25]", "apb_rdata[26]", "apb_rdata[27]", "apb_rdata[28]", "apb_rdata[29]", "apb_rdata[30]", "apb_rdata[31]"]
reason = "no register has a field above bit 15, and reads return zero in unused bits"

[[allow]]
what = "constant_output"
names = ["coef_tdata[43]", "coef_tdata[44]", "coef_tdata[45]", "coef_tdata[46]", "coef_tdata[47]", "coef_tdata[48]", "coef_tdata[49]", "coef_tdata[50]", "coef_tdata[51]", "coef_tdata[52]", "coef_tdata[53]", "coef_tdata[54]", "coef_tdata[55]", "coef_tdata[56]", "coef_tdata[57]", "coef_tdata[58]", "coef_tdata[59]", "coef_tdata[60]", "coef_tdata[61]", "coef_tdata[62]", "coef_tdata[63]"]
reason = "the coefficient beat is {21'b0, index, q, i}, so its top 21 bits are zero"

[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "APB accesses are 32 bits wide and the byte offset is ignored"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["core_busy", "u_capture.core_bad_capture", "u_cfg.clear_req", "u_cfg.start_req", "u_cfg.u_sync_clear.q", "u_cfg.u_sync_start.q", "u_seq.core_irq"]
reason = "single-bit levels of the request and acknowledge handshakes and the core status, each through a two-flop sync_bit"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_core.sync_q1"]
modes = ["func"]
reason = "the core reset pin is sampled only by the two plain flops of reset_sync, which delay both its assertion and its release by two clk edges"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_rst_apb.sync_q1"]
modes = ["func"]
reason = "the APB reset pin is sampled only by the two plain flops of reset_sync, which delay both its assertion and its release by two pclk edges"

[[crossing]]
scheme = "reset"
from = ["u_rst_core.sync_q2"]
modes = ["func"]
reason = "the synchronized core reset reaches the APB side only through the sync_bit that reports it in STATUS"

[[crossing]]
scheme = "qualified"
from = ["u_apb.apb_thresh", "u_apb.apb_terms", "u_apb.apb_taps"]
to = ["u_cfg.cfg_thresh", "u_cfg.cfg_terms", "u_cfg.cfg_taps"]
reason = "configuration held static from the START write until the solve ends, copied on the edge of the synchronized start request"

[[crossing]]
scheme = "qualified"
from = ["u_seq.core_count", "u_seq.core_early_stop"]
to = ["u_cfg.status_count", "u_cfg.status_early_stop"]
reason = "result held static while the core is idle, copied on the fall of the synchronized busy"

# OWN CHECK FAULTS
# The fanout fault runs its script on the netlist instead of the database, which takes one minute instead of three.
[[fault]]
name = "clock_trunk_weak"
build = "ODB=build/flow/results/asap7/dpd_adapter/base/6_final.odb openroad -exit -no_init -no_splash tests/cases/faults/weak_clock_trunk.tcl"
command = "ODB=build/flow/results/asap7/dpd_adapter/base/6_final.odb openroad -exit -no_init -no_splash scripts/clock_report.tcl"
# The newline leaves out a stop of the script, which prints "FAIL: clock_report, " and a reason.
says = "FAIL: clock_report\n"
needs = ["build/flow/results/asap7/dpd_adapter/base/6_final.odb", "build/flow/results/asap7/dpd_adapter/base/6_final.spef"]

[[fault]]
name = "adder_tree_rvt"
build = "ODB=build/flow/results/asap7/dpd_adapter/base/6_final.odb openroad -exit -no_init -no_splash tests/cases/faults/slow_adder_tree.tcl"
command = "ODB=build/flow/results/asap7/dpd_adapter/base/6_final.odb openroad -exit -no_init -no_splash scripts/stage_table.tcl"
says = "stage(s) with slack at or below zero"
needs = ["build/flow/results/asap7/dpd_adapter/base/6_final.odb", "build/flow/results/asap7/dpd_adapter/base/6_final.spef"]

[[fault]]
name = "lane_flops_merged"
build = "tests/cases/faults/netlist_faults.py fanout build/flow/results/asap7/dpd_adapter/base/6_final.v"
command = "NETLIST=build/flow/results/asap7/dpd_adapter/base/6_final.v openroad -exit -no_init -no_splash scripts/fanout_table.tcl"
says = "flop(s) over 24 sinks"
needs = ["build/flow/results/asap7/dpd_adapter/base/6_final.v"]

[[fault]]
name = "slvt_share_high"
build = "tests/cases/faults/netlist_faults.py slvt build/flow/results/asap7/dpd_adapter/base/6_final.v"
command = "scripts/vt_share.py build/flow/results/asap7/dpd_adapter/base/6_final.v"
says = "FAIL: vt_share, SLVT"
needs = ["build/flow/results/asap7/dpd_adapter/base/6_final.v"]

[[fault]]
name = "scan_flop_skipped"
build = "tests/cases/faults/netlist_faults.py scan build/flow/reports/asap7/dpd_adapter/base/scan_chains.txt build/flow/results/asap7/dpd_adapter/base/6_final.v"
command = "scripts/scan_shift_sim build/flow/results/asap7/dpd_adapter/base/6_final.v build/flow/reports/asap7/dpd_adapter/base/scan_chains.txt"
says = "1 chain(s) did not shift the pattern through"
needs = ["build/flow/results/asap7/dpd_adapter/base/6_final.v", "build/flow/reports/asap7/dpd_adapter/base/scan_chains.txt"]

[[fault]]
name = "irq_reset_missing"
patch = "tests/cases/faults/irq_reset.patch"
command = "scripts/xprop_sim"
says = "XPROP unknown irq"

# HAND-OFF VIEWS
# make handoff writes build/handoff from the routed database and the parasitics of the sign-off run. Only its text views
# are committed. The manifest is not compared, since it names the commit that built it.
[[rebuilt]]
committed = "views/dpd_adapter.lef"
built = "build/handoff/dpd_adapter.lef"

[[rebuilt]]
committed = "views/dpd_adapter_ss.lib"
built = "build/handoff/dpd_adapter_ss.lib"

[[rebuilt]]
committed = "views/dpd_adapter_ss_early.lib"
built = "build/handoff/dpd_adapter_ss_early.lib"

[[rebuilt]]
committed = "views/dpd_adapter_ff.lib"
built = "build/handoff/dpd_adapter_ff.lib"

[[rebuilt]]
committed = "views/dpd_adapter_ff_early.lib"
built = "build/handoff/dpd_adapter_ff_early.lib"

[[rebuilt]]
committed = "views/func.sdc"
built = "build/handoff/func.sdc"

[[rebuilt]]
committed = "views/shift.sdc"
built = "build/handoff/shift.sdc"

[[rebuilt]]
committed = "views/stage_table.txt"
built = "build/handoff/stage_table.txt"

[[rebuilt]]
committed = "views/fanout_table.txt"
built = "build/handoff/fanout_table.txt"

[[fault]]
name = "handoff_clock_pin_layer"
build = "sed -i '/^  PIN clk$/,/^  END clk$/s/LAYER M5 ;/LAYER M4 ;/' build/handoff/dpd_adapter.lef && sed -n '/^  PIN clk$/,/^  END clk$/p' build/handoff/dpd_adapter.lef | grep -q 'LAYER M4 ;'"
command = "openroad -python -exit scripts/check_handoff_lef.py --odb build/flow/results/asap7/dpd_adapter/base/6_final.odb build/handoff/dpd_adapter.lef"
says = "of the database is not in the LEF"
needs = ["build/flow/results/asap7/dpd_adapter/base/6_final.odb", "build/handoff/dpd_adapter.lef"]

[[fault]]
name = "handoff_liberty_corner"
build = "cp build/handoff/dpd_adapter_ff.lib build/handoff/dpd_adapter_ss.lib"
command = "scripts/check_handoff_liberty.py --corner SS --odb build/flow/results/asap7/dpd_adapter/base/6_final.odb --spef build/handoff/dpd_adapter_ss.spef --work build/checks/handoff_liberty build/handoff/dpd_adapter_ss.lib"
says = "figure(s) of the SS view off flat timing"
needs = ["build/flow/results/asap7/dpd_adapter/base/6_final.odb", "build/handoff/dpd_adapter_ss.spef"]

# The late view is copied over its early twin, so every early clock-to-output reads the late arrival.
[[fault]]
name = "handoff_liberty_early"
build = "test -f build/handoff/dpd_adapter_ff_early.lib && ! cmp -s build/handoff/dpd_adapter_ff.lib build/handoff/dpd_adapter_ff_early.lib && cp build/handoff/dpd_adapter_ff.lib build/handoff/dpd_adapter_ff_early.lib"
command = "scripts/check_handoff_liberty.py --corner FF --odb build/flow/results/asap7/dpd_adapter/base/6_final.odb --spef build/handoff/dpd_adapter_ff.spef --work build/checks/handoff_liberty build/handoff/dpd_adapter_ff.lib"
says = "MISS early clock-to-output of"
needs = ["build/flow/results/asap7/dpd_adapter/base/6_final.odb", "build/handoff/dpd_adapter_ff.spef", "build/handoff/dpd_adapter_ff_early.lib"]

# Every setup constraint of the SS view and its twin is scaled by 0.95, which moves most of them by about as much as
# the derates add.
[[fault]]
name = "handoff_liberty_setup"
build = '''perl -pi -e '$setup = /setup_rising/ if /timing_type/; s/values\("(-?[0-9.]+)"\)/sprintf("values(\"%.5f\")", 0.95 * $1)/e if $setup' build/handoff/dpd_adapter_ss.lib build/handoff/dpd_adapter_ss_early.lib'''
command = "scripts/check_handoff_liberty.py --corner SS --odb build/flow/results/asap7/dpd_adapter/base/6_final.odb --spef build/handoff/dpd_adapter_ss.spef --work build/checks/handoff_liberty build/handoff/dpd_adapter_ss.lib"
says = "MISS setup of"
needs = ["build/flow/results/asap7/dpd_adapter/base/6_final.odb", "build/handoff/dpd_adapter_ss.spef", "build/handoff/dpd_adapter_ss_early.lib"]

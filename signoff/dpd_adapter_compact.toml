include = "signoff/dpd_adapter_compact.limits.toml"
name = "dpd_adapter_compact"
design = "build/eco1/design.json"
# Flat gate-level runs of about 100,000 cells take several times the default time-outs.
patience = 4

[files]
synth = "build/compact/flow/results/asap7/dpd_adapter/base/1_2_yosys.v"
odb = "build/compact/flow/results/asap7/dpd_adapter/base/6_final.odb"
gds = "build/compact/flow/results/asap7/dpd_adapter/base/6_final.gds"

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
from = ["u_seq.core_count", "u_seq.core_early_stop", "u_seq.branch"]
to = ["u_cfg.status_count", "u_cfg.status_early_stop", "u_cfg.status_branch"]
reason = "result held static while the core is idle, copied on the fall of the synchronized busy"

# STATUS.BRANCH FAULTS
# build/eco1 is generated, so each fault remakes it in its own copy of the project with make eco1-copy and then patches
# that copy's RTL. A patch given as patch = would be applied first and undone by the remake.
[[fault]]
name = "branch_start_clear"
build = "make eco1-copy && patch -p1 --forward -d build/eco1 < tests/cases/faults/branch_start_clear.patch"
fails = "bench"

[[fault]]
name = "branch_core_reset_clear"
build = "make eco1-copy && patch -p1 --forward -d build/eco1 < tests/cases/faults/branch_core_reset_clear.patch"
fails = "bench"

[[fault]]
name = "branch_apb_reset_clear"
build = "make eco1-copy && patch -p1 --forward -d build/eco1 < tests/cases/faults/branch_apb_reset_clear.patch"
fails = "bench"

[[fault]]
name = "branch_never_updated"
build = "make eco1-copy && patch -p1 --forward -d build/eco1 < tests/cases/faults/branch_never_updated.patch"
fails = "bench"

[[fault]]
name = "branch_inverted"
build = "make eco1-copy && patch -p1 --forward -d build/eco1 < tests/cases/faults/branch_inverted.patch"
fails = "bench"

[[fault]]
name = "branch_stuck_high"
build = "make eco1-copy && patch -p1 --forward -d build/eco1 < tests/cases/faults/branch_stuck_high.patch"
fails = "bench"

# HAND-OFF VIEWS
# The views of the derivative's database, built by make handoff into build/compact/handoff from the parasitics of
# this configuration's sign-off run, and committed in views/compact.
[[rebuilt]]
committed = "views/compact/dpd_adapter.lef"
built = "build/compact/handoff/dpd_adapter.lef"

[[rebuilt]]
committed = "views/compact/dpd_adapter_ss.lib"
built = "build/compact/handoff/dpd_adapter_ss.lib"

[[rebuilt]]
committed = "views/compact/dpd_adapter_ss_early.lib"
built = "build/compact/handoff/dpd_adapter_ss_early.lib"

[[rebuilt]]
committed = "views/compact/dpd_adapter_ff.lib"
built = "build/compact/handoff/dpd_adapter_ff.lib"

[[rebuilt]]
committed = "views/compact/dpd_adapter_ff_early.lib"
built = "build/compact/handoff/dpd_adapter_ff_early.lib"

[[rebuilt]]
committed = "views/compact/func.sdc"
built = "build/compact/handoff/func.sdc"

[[rebuilt]]
committed = "views/compact/shift.sdc"
built = "build/compact/handoff/shift.sdc"

[[rebuilt]]
committed = "views/compact/stage_table.txt"
built = "build/compact/handoff/stage_table.txt"

[[rebuilt]]
committed = "views/compact/fanout_table.txt"
built = "build/compact/handoff/fanout_table.txt"

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 12
FLOW_WORK ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
FLOW_ARGS ?=
# The flow settings, the files whose sections enter the stage keys, and the floorplan hooks. The compact derivative
# sets all three (see COMPACT DERIVATIVE below); their defaults are release 1.0's.
FLOW_CONFIG ?= flow/config.mk
KEY_CONFIGS ?= flow/config.mk
FLOORPLAN_HOOKS ?= flow/macros.tcl flow/scan_swap.tcl flow/pins.tcl flow/pdn.tcl
FLOORPLAN_CHECK ?= --config flow/config.mk
# A clock ECO round for register clock pins over the slew limit at TT, which only the derivative runs, ahead of the
# hold ECO; the derivative's hold ECO (HOLD_ECO) then starts from the clock round's database.
CLOCK_ECO ?=
HOLD_ECO ?= flow/eco.tcl

export TMPDIR = /tmp
MAKEOVERRIDES =
SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

RESULTS = $(FLOW_WORK)/results/asap7/dpd_adapter/base
STAMPS = $(FLOW_WORK)/stamps

# The platform sets DONT_USE_CELLS itself, so ours goes on the command line. DFFHQx4 has no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

# Synthesis maps to LVT alone. Repair then moves critical cells to SLVT, which keeps SLVT under its quarter of the cells.
SYNTH_DONT_USE = $(DONT_USE_CELLS) *_ASAP7_75t_R *_ASAP7_75t_SL

# ORFS runs its own steps one at a time: under a parallel make it would start the synthesis recipe twice.
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
	WORK_HOME=$(abspath $(FLOW_WORK)) PROJECT_DIR=$(CURDIR) NUM_CORES=$(NUM_CORES) \
	VERILOG_FILES="$(abspath $(RTL_FILES))" $(FLOW_ARGS)
ODB_PYTHON = openroad -python -exit

# STAGE KEYS
# A stage is redone when the content of its inputs, its section of flow/config.mk or an earlier stage's key changes.
# File dates don't count, so a fresh checkout over an old build folder redoes nothing.
key = $(shell (echo "$(1)"; cat $(2) /dev/null; $(foreach section,$(3),sed -n '/^# $(subst _, ,$(section))$$/,/^$$/p' $(KEY_CONFIGS);)) | sha1sum | cut -c1-16)

SYNTH_KEY := $(call key,$(RTL_FILES),$(RTL_FILES),DESIGN MACROS SYNTHESIS)
FLOORPLAN_KEY := $(call key,$(SYNTH_KEY) $(FLOW_ARGS),flow/flow.sdc constraints/func.sdc $(FLOORPLAN_HOOKS),TIMING FLOORPLAN)
GLOBAL_PLACE_KEY := $(call key,$(FLOORPLAN_KEY),flow/scan_stitch.tcl,PLACEMENT)
PLACE_KEY := $(call key,$(GLOBAL_PLACE_KEY),flow/supplies.tcl,PLACEMENT)
CTS_KEY := $(call key,$(PLACE_KEY),flow/clock_trunk.tcl flow/clock_leaves.tcl flow/flow.sdc constraints/func.sdc,CLOCK_TREE)
ROUTE_KEY := $(call key,$(CTS_KEY),flow/supplies.tcl,ROUTING)
ECO_KEY := $(call key,$(ROUTE_KEY) $(ECO_HOLD_PIN),flow/eco.tcl $(CLOCK_ECO) $(filter-out flow/eco.tcl,$(HOLD_ECO)),ECO)
FINAL_KEY := $(call key,$(ECO_KEY),flow/layer_rc.tcl,REPORTS)

# A stamp counts only while its database is there.
stamp = $(if $(wildcard $(RESULTS)/$(2)),,$(shell rm -f $(STAMPS)/$(1).*))$(STAMPS)/$(1).$(3)

SYNTH_STAMP := $(call stamp,synth,1_synth.odb,$(SYNTH_KEY))
FLOORPLAN_STAMP := $(call stamp,floorplan,2_floorplan.odb,$(FLOORPLAN_KEY))
GLOBAL_PLACE_STAMP := $(call stamp,global_place,3_3_place_gp.odb,$(GLOBAL_PLACE_KEY))
PLACE_STAMP := $(call stamp,place,3_place.odb,$(PLACE_KEY))
CTS_STAMP := $(call stamp,cts,4_cts.odb,$(CTS_KEY))
ROUTE_STAMP := $(call stamp,route,5_route.odb,$(ROUTE_KEY))
ECO_STAMP := $(call stamp,eco,5_4_eco.odb,$(ECO_KEY))
FINAL_STAMP := $(call stamp,final,6_final.odb,$(FINAL_KEY))

.PHONY: synth floorplan global_place place cts route eco final check-floorplan ci-flow die-size
synth: $(SYNTH_STAMP)
floorplan: $(FLOORPLAN_STAMP)
global_place: $(GLOBAL_PLACE_STAMP)
place: $(PLACE_STAMP)
cts: $(CTS_STAMP)
route: $(ROUTE_STAMP)
eco: $(ECO_STAMP)
final: $(FINAL_STAMP)

# STAGES
$(SYNTH_STAMP):
	rm -f $(STAMPS)/synth.*
	$(ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' clean_synth
	$(ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' synth
	mkdir -p $(STAMPS) && touch $@

# Timing repair at the floorplan sees no wires and moves thousands of cells to SLVT. A margin of minus one period turns
# it off, and the placed netlist is repaired instead.
$(FLOORPLAN_STAMP): | $(SYNTH_STAMP)
	rm -f $(STAMPS)/floorplan.*
	cp flow/flow.sdc $(RESULTS)/1_synth.sdc
	$(ORFS) DONT_USE_CELLS='$(DONT_USE_CELLS)' SETUP_SLACK_MARGIN=-943 do-floorplan
	touch $@

$(GLOBAL_PLACE_STAMP): | $(FLOORPLAN_STAMP)
	rm -f $(STAMPS)/global_place.*
	$(ORFS) DONT_USE_CELLS='$(DONT_USE_CELLS)' do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

# The placed database is the one after timing repair (3_6), which ORFS leaves out of its own 3_place.
$(PLACE_STAMP): | $(GLOBAL_PLACE_STAMP)
	rm -f $(STAMPS)/place.*
	$(ORFS) DONT_USE_CELLS='$(DONT_USE_CELLS)' do-3_4_place_resized do-3_5_place_dp do-3_place.sdc do-3_6_place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	touch $@

$(CTS_STAMP): | $(PLACE_STAMP)
	rm -f $(STAMPS)/cts.*
	$(ORFS) DONT_USE_CELLS='$(DONT_USE_CELLS)' do-cts
	touch $@

$(ROUTE_STAMP): | $(CTS_STAMP)
	rm -f $(STAMPS)/route.*
	mkdir -p $(dir $(ROUTER_LOCK))
	flock $(ROUTER_LOCK) $(ORFS) DONT_USE_CELLS='$(DONT_USE_CELLS)' do-route
	touch $@

# The ECO picks its edits in one session and makes them in a second, fresh one (see flow/eco.tcl). ECO_HOLD_PIN=PIN
# replaces the choice with a single hold buffer ahead of PIN, which proves the stage on a database that needs nothing.
# Register names hold a dollar sign (e6_pass[1]$$_DFF_P_, written with two on make's command line), and ORFS's make
# expands the value once more, so each one goes to it doubled.
$(ECO_STAMP): | $(ROUTE_STAMP)
	rm -f $(STAMPS)/eco.* $(RESULTS)/5_4_eco.odb $(RESULTS)/5_4_eco_edits.txt $(RESULTS)/5_4_clock_eco.odb
	$(if $(CLOCK_ECO),$(ORFS) DONT_USE_CELLS='$(DONT_USE_CELLS)' CLOCK_ECO_STEP=select run \
	    RUN_SCRIPT=$(CURDIR)/$(CLOCK_ECO) RUN_LOG_NAME_STEM=5_4_clock_eco_select)
	$(if $(CLOCK_ECO),flock $(ROUTER_LOCK) $(ORFS) DONT_USE_CELLS='$(DONT_USE_CELLS)' CLOCK_ECO_STEP=apply run \
	    RUN_SCRIPT=$(CURDIR)/$(CLOCK_ECO) RUN_LOG_NAME_STEM=5_4_clock_eco)
	$(ORFS) DONT_USE_CELLS='$(DONT_USE_CELLS)' ECO_STEP=select ECO_HOLD_PIN='$(subst $$,$$$$,$(ECO_HOLD_PIN))' run \
	    RUN_SCRIPT=$(CURDIR)/$(HOLD_ECO) RUN_LOG_NAME_STEM=5_4_eco_select
	flock $(ROUTER_LOCK) $(ORFS) DONT_USE_CELLS='$(DONT_USE_CELLS)' ECO_STEP=apply run \
	    RUN_SCRIPT=$(CURDIR)/$(HOLD_ECO) RUN_LOG_NAME_STEM=5_4_eco
	touch $@

# ORFS's do-finish starts from 5_route.odb. Density fill is off on this platform, so its first step is only a copy,
# and the final stage copies the ECO's database in its place.
$(FINAL_STAMP): | $(ECO_STAMP)
	rm -f $(STAMPS)/final.*
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/6_1_fill.odb
	cp $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc
	$(ORFS) DONT_USE_CELLS='$(DONT_USE_CELLS)' do-6_final.sdc do-6_report elapsed
	$(ORFS) DONT_USE_CELLS='$(DONT_USE_CELLS)' do-gds
	touch $@

# CHECKS
die-size: synth
	$(ODB_PYTHON) flow/die_size.py $(RESULTS)/1_synth.odb

PLACED_ODB ?= $(RESULTS)/3_place.odb

check-floorplan:
	$(ODB_PYTHON) scripts/check_floorplan.py $(FLOORPLAN_CHECK) --synth $(RESULTS)/1_synth.odb $(PLACED_ODB)

ci-flow: global_place
	$(ODB_PYTHON) scripts/check_floorplan.py $(FLOORPLAN_CHECK) --synth $(RESULTS)/1_synth.odb --global-placement $(RESULTS)/3_3_place_gp.odb
	for mode in func shift; do \
	    CHECK_MODE=$$mode PLACED_ODB=$(abspath $(RESULTS))/3_3_place_gp.odb \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks_$$mode || exit 1; \
	done

# TESTS
# The test command: model tests, the signoff command's function checks of release 1.0 and of the ECO's patched copy,
# and, for release 1.0 and the compact derivative, the flow through global placement with its own checks and the
# early constraint check, and the idle core reset of minimum width. The six branches run side by side.
CI_OUT = build/ci
SIGNOFF = signoff run signoff/dpd_adapter.toml

.PHONY: ci ci-model ci-function ci-function-eco1 ci-early ci-early-compact ci-reset-width test signoff
ci:
	$(MAKE) --no-print-directory -j6 ci-model ci-function ci-function-eco1 ci-early ci-early-compact ci-reset-width

ci-model:
	python3 -m pytest -q model/test_model.py

ci-function:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage -j 6 --out $(CI_OUT)/function

ci-function-eco1: eco1-copy
	signoff run signoff/dpd_adapter_eco1.toml --only lock,design,bench,mutants,coverage -j 4 --out $(CI_OUT)/function_eco1

ci-early: ci-flow
	$(SIGNOFF) --early $(RESULTS)/3_3_place_gp.odb --out $(CI_OUT)/early

# The derivative shares the patched copy's function checks with the ECO configuration, so it adds only its flow
# through global placement, its own floorplan check and its early constraint check.
ci-early-compact: eco1-copy
	$(MAKE) --no-print-directory compact-ci-flow
	signoff run signoff/dpd_adapter_compact.toml --early $(COMPACT_RESULTS)/3_3_place_gp.odb --out $(CI_OUT)/early_compact

ci-reset-width: eco1-copy
	$(MAKE) --no-print-directory reset-width

test: ci-model ci-function ci-function-eco1

# An idle core reset of the minimum width at the worst phase against pclk, after two shorter ones, on the patched
# copy. RESET_WIDTH_ARGS=+width_ps=N puts another width in place of the minimum.
RESET_WIDTH_OUT = build/reset_width
RESET_WIDTH_ARGS ?=

.PHONY: reset-width
reset-width:
	test -f $(ECO1)/rtl/dpd_adapter.sv || $(MAKE) --no-print-directory eco1-copy
	mkdir -p $(RESET_WIDTH_OUT)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module reset_width_tb -Mdir $(RESET_WIDTH_OUT) \
	    -o reset_width tests/reset_width_tb.sv $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	    rtl/models/*.sv $(ECO1)/rtl/*.sv > $(RESET_WIDTH_OUT)/build.log 2>&1 || (tail -n 5 $(RESET_WIDTH_OUT)/build.log; exit 1)
	$(RESET_WIDTH_OUT)/reset_width +verilator+quiet $(RESET_WIDTH_ARGS)

# SIGN-OFF
# From the routed databases, in the order that sign-off needs: sign-off's parasitics and the hand-off views built
# from them (the whole runs compare the committed views with those built), for release 1.0, the ECO of release 1.1
# and the compact derivative; then the three whole signoff runs and the project's own scripts on the three
# databases. Release 1.0 and its ECO run beside the derivative's flow, and the detailed routers take turns
# (ROUTER_LOCK), since two of them need more memory than the machine has. Two whole runs side by side peaked at
# 39 GB, so release 1.0's and the derivative's run side by side (as R15's release runs did, 65 minutes for all
# three), and then the ECO's beside the own scripts. Parasitics, views and the ECO stop their chain when they fail,
# since what follows reads them. The whole runs and the own scripts all run to the end, and the target fails when
# any of them does.
# The whole runs write their figures to runs/signoff.csv (--record). A release run, from a fresh clean checkout of
# the release commit, sets RELEASE=1: the whole runs are then the release runs (--release), which may not record
# and whose record check compares the figures with the committed runs/signoff.csv. R15 ran both kinds one after the
# other on one build (6.2 hours); the release kind alone runs the same checks once.
REPORTS = $(FLOW_WORK)/reports/asap7/dpd_adapter/base
CHECKS_OUT = build/checks
OWN_TIMING_CHECKS = clock_report stage_table fanout_table
SIGNOFF_OUT = build/signoff/dpd_adapter
PARASITICS_OUT = build/signoff_spef
ECO1_SIGNOFF = signoff run signoff/dpd_adapter_eco1.toml
ECO1_SIGNOFF_OUT = build/signoff/dpd_adapter_eco1
COMPACT_SIGNOFF = signoff run signoff/dpd_adapter_compact.toml
COMPACT_SIGNOFF_OUT = build/signoff/dpd_adapter_compact
WHOLE_RUN_JOBS = 7
WHOLE_RUN_MODE = $(if $(RELEASE),--release,--record)
ROUTER_LOCK = build/router.lock

.PHONY: own-checks own-checks-all signoff-parasitics release-views compact-views
signoff:
	$(MAKE) --no-print-directory eco1-copy
	$(call side_by_side, \
	    $(MAKE) --no-print-directory release-views, build/release_views.log, \
	    $(MAKE) --no-print-directory compact-views, build/compact_views.log)
	status=0; \
	$(call side_by_side, \
	    $(SIGNOFF) -j $(WHOLE_RUN_JOBS) $(WHOLE_RUN_MODE) --out $(SIGNOFF_OUT), build/signoff_dpd_adapter.log, \
	    $(COMPACT_SIGNOFF) -j $(WHOLE_RUN_JOBS) $(WHOLE_RUN_MODE) --out $(COMPACT_SIGNOFF_OUT), \
	        build/signoff_dpd_adapter_compact.log) || status=1; \
	$(call side_by_side, \
	    $(ECO1_SIGNOFF) -j $(WHOLE_RUN_JOBS) $(WHOLE_RUN_MODE) --out $(ECO1_SIGNOFF_OUT), build/signoff_dpd_adapter_eco1.log, \
	    $(MAKE) -s --no-print-directory own-checks-all, build/own_checks.log) || status=1; \
	cat build/own_checks.log; \
	exit $$status

# The own scripts on the three routed databases, one after the other; all run, and the target fails when any fails.
own-checks-all:
	status=0; \
	echo "own scripts, release 1.0:"; $(MAKE) --no-print-directory own-checks || status=1; \
	echo "own scripts, ECO of release 1.1:"; $(MAKE) --no-print-directory own-checks CHECK_RESULTS=$(ECO1_RESULTS) \
	    CHECK_REPORTS=$(ECO1_REPORTS) CHECKS_OUT=$(ECO1)/checks || status=1; \
	echo "own scripts, compact derivative:"; $(MAKE) --no-print-directory own-checks CHECK_RESULTS=$(COMPACT_RESULTS) \
	    CHECK_REPORTS=$(COMPACT_REPORTS) CHECKS_OUT=$(COMPACT)/checks || status=1; \
	exit $$status

release-views: final
	$(MAKE) --no-print-directory signoff-parasitics
	$(MAKE) --no-print-directory handoff HANDOFF_PARASITICS=$(PARASITICS_OUT)/parasitics \
	    HANDOFF_RUN='make signoff, final stage key $(FINAL_KEY)'
	$(MAKE) --no-print-directory eco1
	$(MAKE) --no-print-directory signoff-parasitics SIGNOFF='$(ECO1_SIGNOFF)' PARASITICS_OUT=$(ECO1)/signoff_spef
	$(MAKE) --no-print-directory handoff HANDOFF_OUT=$(ECO1)/handoff HANDOFF_ODB=$(ECO1_RESULTS)/6_final.odb \
	    HANDOFF_PARASITICS=$(ECO1)/signoff_spef/parasitics HANDOFF_CHECKS=$(ECO1)/checks \
	    HANDOFF_RUN='make signoff, ECO stage key $(ECO1_KEY)'

compact-views: compact-final
	$(MAKE) --no-print-directory signoff-parasitics SIGNOFF='$(COMPACT_SIGNOFF)' PARASITICS_OUT=$(COMPACT)/signoff_spef
	$(MAKE) --no-print-directory handoff HANDOFF_OUT=$(COMPACT)/handoff HANDOFF_ODB=$(COMPACT_RESULTS)/6_final.odb \
	    HANDOFF_PARASITICS=$(COMPACT)/signoff_spef/parasitics HANDOFF_CHECKS=$(COMPACT)/checks \
	    HANDOFF_RUN='make signoff, compact final stage'

# The parasitics-only run ends in SIGNOFF PARTIAL (exit 0) when the extraction works, and fails otherwise.
signoff-parasitics:
	$(SIGNOFF) --only parasitics --out $(PARASITICS_OUT)
	test -f $(PARASITICS_OUT)/parasitics/SS.spef && test -f $(PARASITICS_OUT)/parasitics/FF.spef

# CHECK_RESULTS and CHECK_REPORTS point the scripts at another routed database (the ECO's). RESULTS itself is never
# overridden, since the stage stamps are judged by it.
CHECK_RESULTS ?= $(RESULTS)
CHECK_REPORTS ?= $(REPORTS)

own-checks:
	mkdir -p $(CHECKS_OUT)
	status=0; \
	for check in $(OWN_TIMING_CHECKS); do \
	    ODB=$(CHECK_RESULTS)/6_final.odb openroad -exit -no_init -no_splash scripts/$$check.tcl \
	        > $(CHECKS_OUT)/$$check.txt 2>&1 || status=1; \
	    tail -n 1 $(CHECKS_OUT)/$$check.txt; \
	done; \
	scripts/vt_share.py $(CHECK_RESULTS)/6_final.v > $(CHECKS_OUT)/vt_share.txt 2>&1 || status=1; \
	tail -n 1 $(CHECKS_OUT)/vt_share.txt; \
	scripts/scan_shift_sim $(CHECK_RESULTS)/6_final.v $(CHECK_REPORTS)/scan_chains.txt \
	    --work $(CHECKS_OUT)/scan_shift_sim_work > $(CHECKS_OUT)/scan_shift_sim.txt 2>&1 || status=1; \
	tail -n 1 $(CHECKS_OUT)/scan_shift_sim.txt; \
	scripts/xprop_sim --netlist $(CHECK_RESULTS)/6_final.v --work $(CHECKS_OUT)/xprop_sim_work \
	    > $(CHECKS_OUT)/xprop_sim.txt 2>&1 || status=1; \
	tail -n 1 $(CHECKS_OUT)/xprop_sim.txt; \
	exit $$status

# HANDOFF
# Views for chip integration from the routed database and the parasitics that the signoff command extracted. The text
# views are copied to views/ by handoff-views and committed. GDS, netlist and SPEF stay in the build folder, listed
# with their checksums in the manifest. The manifest names the commit and says whether the checkout was clean at both
# ends of the build (tracked files, and untracked ones in rtl/ and eco/).
HANDOFF_OUT ?= build/handoff
HANDOFF_ODB ?= $(RESULTS)/6_final.odb
HANDOFF_PARASITICS ?= $(PARASITICS_OUT)/parasitics
HANDOFF_CHECKS ?= $(CHECKS_OUT)
HANDOFF_RUN ?= final stage $(FINAL_KEY)

HANDOFF_RESULTS = $(dir $(HANDOFF_ODB))
HANDOFF_VIEWS = dpd_adapter.lef dpd_adapter_ss.lib dpd_adapter_ss_early.lib dpd_adapter_ff.lib \
	dpd_adapter_ff_early.lib func.sdc shift.sdc stage_table.txt fanout_table.txt
HANDOFF_BUILT = dpd_adapter.gds dpd_adapter.v dpd_adapter_ss.spef dpd_adapter_ff.spef
HANDOFF_SESSION = FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -no_splash -threads 4

# Two commands side by side, each into its own report. Prints each report's last line and fails when either fails.
side_by_side = ( $(1) ) > $(2) 2>&1 & first=$$!; ( $(3) ) > $(4) 2>&1 & second=$$!; \
	wait $$first; first_status=$$?; wait $$second; second_status=$$?; \
	tail -n 1 $(2) $(4); [ $$first_status = 0 ] && [ $$second_status = 0 ]

# A table script exits 1 on a miss, which the table records. It does not stop the hand-off.
table = ODB=$(HANDOFF_ODB) $(HANDOFF_SESSION) scripts/$(1).tcl || [ $$? = 1 ]

.PHONY: handoff handoff-views check-handoff check-handoff-lef check-handoff-liberty
handoff:
	rm -rf $(HANDOFF_OUT)
	mkdir -p $(HANDOFF_OUT)/work
	scripts/handoff_manifest.py snapshot $(HANDOFF_OUT)/work/checkout_start
	cp $(HANDOFF_RESULTS)6_final.gds $(HANDOFF_OUT)/dpd_adapter.gds
	cp $(HANDOFF_RESULTS)6_final.v $(HANDOFF_OUT)/dpd_adapter.v
	cp $(HANDOFF_PARASITICS)/SS.spef $(HANDOFF_OUT)/dpd_adapter_ss.spef
	cp $(HANDOFF_PARASITICS)/FF.spef $(HANDOFF_OUT)/dpd_adapter_ff.spef
	cp constraints/func.sdc constraints/shift.sdc $(HANDOFF_OUT)/
	$(call side_by_side, \
	    CORNER=SS ODB=$(HANDOFF_ODB) SPEF=$(HANDOFF_OUT)/dpd_adapter_ss.spef LIBERTY=$(HANDOFF_OUT)/dpd_adapter_ss.lib \
	    LEF=$(HANDOFF_OUT)/dpd_adapter.lef WORK=$(HANDOFF_OUT)/work $(HANDOFF_SESSION) flow/handoff_views.tcl, \
	    $(HANDOFF_OUT)/work/views_ss.log, \
	    CORNER=FF ODB=$(HANDOFF_ODB) SPEF=$(HANDOFF_OUT)/dpd_adapter_ff.spef LIBERTY=$(HANDOFF_OUT)/dpd_adapter_ff.lib \
	    WORK=$(HANDOFF_OUT)/work $(HANDOFF_SESSION) flow/handoff_views.tcl, \
	    $(HANDOFF_OUT)/work/views_ff.log)
	$(call side_by_side, \
	    $(call table,stage_table), $(HANDOFF_OUT)/stage_table.txt, \
	    $(call table,fanout_table), $(HANDOFF_OUT)/fanout_table.txt)
	scripts/handoff_manifest.py write --run "$(HANDOFF_RUN)" --database $(HANDOFF_ODB) \
	    --parasitics $(HANDOFF_PARASITICS) --start $(HANDOFF_OUT)/work/checkout_start --committed "$(HANDOFF_VIEWS)" \
	    $(HANDOFF_OUT) $(HANDOFF_VIEWS) $(HANDOFF_BUILT)
	$(MAKE) --no-print-directory check-handoff

# VIEWS_OUT=views/eco1 with HANDOFF_OUT=build/eco1/handoff takes the ECO's views. A committed manifest must come
# from a clean checkout of a commit, so the copy is refused when the manifest says otherwise or its checksums don't
# match the views.
VIEWS_OUT ?= views

handoff-views:
	scripts/handoff_manifest.py check $(HANDOFF_OUT) $(HANDOFF_VIEWS)
	mkdir -p $(VIEWS_OUT)
	cp $(addprefix $(HANDOFF_OUT)/,$(HANDOFF_VIEWS) MANIFEST) $(VIEWS_OUT)/

check-handoff:
	status=0; \
	$(MAKE) --no-print-directory check-handoff-lef || status=1; \
	$(MAKE) --no-print-directory check-handoff-liberty || status=1; \
	exit $$status

check-handoff-lef:
	mkdir -p $(HANDOFF_CHECKS)
	$(ODB_PYTHON) scripts/check_handoff_lef.py --odb $(HANDOFF_ODB) $(HANDOFF_OUT)/dpd_adapter.lef \
	    > $(HANDOFF_CHECKS)/check_handoff_lef.txt 2>&1; \
	status=$$?; tail -n 1 $(HANDOFF_CHECKS)/check_handoff_lef.txt; exit $$status

check-handoff-liberty:
	mkdir -p $(HANDOFF_CHECKS)/handoff_liberty
	$(call side_by_side, \
	    FLOW_HOME=$(FLOW_HOME) scripts/check_handoff_liberty.py --corner SS --odb $(HANDOFF_ODB) \
	    --spef $(HANDOFF_OUT)/dpd_adapter_ss.spef --work $(HANDOFF_CHECKS)/handoff_liberty $(HANDOFF_OUT)/dpd_adapter_ss.lib, \
	    $(HANDOFF_CHECKS)/check_handoff_liberty_ss.txt, \
	    FLOW_HOME=$(FLOW_HOME) scripts/check_handoff_liberty.py --corner FF --odb $(HANDOFF_ODB) \
	    --spef $(HANDOFF_OUT)/dpd_adapter_ff.spef --work $(HANDOFF_CHECKS)/handoff_liberty $(HANDOFF_OUT)/dpd_adapter_ff.lib, \
	    $(HANDOFF_CHECKS)/check_handoff_liberty_ff.txt)

# HOLD ERROR BY PATH CLASS
# The flow's last hold (global route, fast corner) against sign-off's extraction at FF, endpoint by endpoint.
.PHONY: hold-error
HOLD_SPEF ?= build/signoff/dpd_adapter/parasitics/FF.spef

hold-error:
	mkdir -p $(CHECKS_OUT)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/hold_view_flow.tcl RUN_LOG_NAME_STEM=hold_view_flow \
	    HOLD_OUT=$(abspath $(CHECKS_OUT))/hold_flow.txt
	FLOW_HOME=$(FLOW_HOME) ODB=$(RESULTS)/6_final.odb SPEF=$(HOLD_SPEF) \
	    HOLD_OUT=$(CHECKS_OUT)/hold_signoff.txt openroad -exit -no_init -no_splash scripts/hold_view_signoff.tcl
	scripts/hold_error.py $(CHECKS_OUT)/hold_flow.txt $(CHECKS_OUT)/hold_signoff.txt | tee $(CHECKS_OUT)/hold_error.txt

# ECO 1: STATUS.BRANCH
# Release 1.1 changes the release 1.0 database by a functional ECO. The patches in eco/ are applied to a copy of the
# RTL, the bench and design.json under build/eco1, whose own paths then point into the copy. The copy is synthesized
# exactly as the frozen design is, in a flow folder of its own.
ECO1 = build/eco1
ECO1_FLOW_WORK = $(ECO1)/flow
ECO1_RESULTS = $(ECO1_FLOW_WORK)/results/asap7/dpd_adapter/base
ECO1_PATCHES = $(sort $(wildcard eco/*.patch))

.PHONY: eco1-copy eco1-synth
# The copy is made aside and replaces a part only where its content differs, since the derivative's flow and sign-off
# may be reading the copy while the ECO stage makes it again.
eco1-copy:
	rm -rf $(ECO1)/new
	mkdir -p $(ECO1)/new
	cp -r rtl tb design.json $(ECO1)/new/
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1)/new < $$patch || exit 1; done
	sed -i -E 's#"(rtl|tb)/#"$(ECO1)/\1/#' $(ECO1)/new/design.json
	for part in rtl tb design.json; do \
	    diff -r -q $(ECO1)/new/$$part $(ECO1)/$$part > /dev/null 2>&1 || { rm -rf $(ECO1)/$$part && mv $(ECO1)/new/$$part $(ECO1)/; } || exit 1; \
	done
	rm -rf $(ECO1)/new

eco1-synth: eco1-copy
	$(MAKE) --no-print-directory synth FLOW_WORK=$(ECO1_FLOW_WORK) RTL_FILES="$(addprefix $(ECO1)/,$(RTL_FILES))"

# The ECO's stage on the routed database of the frozen design: the patch is worked out against the frozen and patched
# synthesis (eco/eco1_cones.py) and made by eco/eco1.tcl. The flow's own final report and GDS steps follow, as for
# the frozen design.
ECO1_REPORTS = $(ECO1_FLOW_WORK)/reports/asap7/dpd_adapter/base
ECO1_STAMPS = $(ECO1_FLOW_WORK)/stamps
ECO1_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(ECO1_FLOW_WORK)) PROJECT_DIR=$(CURDIR) NUM_CORES=$(NUM_CORES) \
	VERILOG_FILES="$(abspath $(addprefix $(ECO1)/,$(RTL_FILES)))" DONT_USE_CELLS='$(DONT_USE_CELLS)' $(FLOW_ARGS)
ECO1_KEY := $(call key,$(FINAL_KEY),$(ECO1_PATCHES) eco/eco1_cones.py eco/eco1.tcl,ECO)
ECO1_STAMP := $(if $(wildcard $(ECO1_RESULTS)/6_final.odb),,$(shell rm -f $(ECO1_STAMPS)/eco1.*))$(ECO1_STAMPS)/eco1.$(ECO1_KEY)

.PHONY: eco1
eco1: $(ECO1_STAMP)

$(ECO1_STAMP): | $(FINAL_STAMP)
	rm -f $(ECO1_STAMPS)/eco1.*
	$(MAKE) --no-print-directory eco1-synth
	mkdir -p $(ECO1_REPORTS) $(ECO1_STAMPS)
	cp $(RESULTS)/6_final.odb $(ECO1_RESULTS)/6_start.odb
	cp $(RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_start.sdc
	cp $(RESULTS)/5_route.sdc $(ECO1_RESULTS)/5_route.sdc
	FLOW_HOME=$(FLOW_HOME) $(ODB_PYTHON) eco/eco1_cones.py --frozen-synth $(RESULTS)/1_synth.odb \
	    --patched-synth $(ECO1_RESULTS)/1_synth.odb --routed $(RESULTS)/6_final.odb \
	    --edits $(ECO1_RESULTS)/eco1_edits.txt > $(ECO1_REPORTS)/eco1_cones.txt 2>&1; \
	status=$$?; grep -v '^\[\|^OpenROAD\|^Features\|^This program\|^Components' $(ECO1_REPORTS)/eco1_cones.txt; \
	exit $$status
	flock $(ROUTER_LOCK) $(ECO1_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco1.tcl RUN_LOG_NAME_STEM=eco1 \
	    ECO1_EDITS=$(abspath $(ECO1_RESULTS))/eco1_edits.txt \
	    ECO1_CHAINS_IN=$(abspath $(REPORTS))/scan_chains.txt ECO1_CHAINS_OUT=$(abspath $(ECO1_REPORTS))/scan_chains.txt
	cp $(ECO1_RESULTS)/6_start.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	$(ECO1_ORFS) do-6_final.sdc do-6_report elapsed
	$(ECO1_ORFS) do-gds
	touch $@

# COMPACT DERIVATIVE
# Release 1.2's derivative: release 1.1's function (the patched copy of build/eco1) implemented afresh in a smaller
# outline, with its own flow settings (flow/compact/config.mk) and floorplan hooks, in a flow folder of its own.
# 'make compact-TARGET' runs any flow or check target above for it, such as compact-place or compact-check-floorplan.
COMPACT = build/compact
# Fixed, like release 1.0's twelve, since the detailed router's result depends on it. Eight leave room for release
# 1.0's stages beside it in make signoff.
COMPACT_NUM_CORES = 8
COMPACT_FLOW_WORK = $(COMPACT)/flow
COMPACT_RESULTS = $(COMPACT_FLOW_WORK)/results/asap7/dpd_adapter/base
COMPACT_REPORTS = $(COMPACT_FLOW_WORK)/reports/asap7/dpd_adapter/base
COMPACT_VARS = FLOW_WORK=$(COMPACT_FLOW_WORK) RTL_FILES="$(addprefix $(ECO1)/,$(RTL_FILES))" \
	FLOW_CONFIG=flow/compact/config.mk KEY_CONFIGS="flow/config.mk flow/compact/config.mk" \
	FLOORPLAN_HOOKS="flow/macros.tcl flow/compact/macros.tcl flow/scan_swap.tcl flow/pins.tcl flow/compact/pins.tcl flow/pdn.tcl" \
	FLOORPLAN_CHECK="--config flow/config.mk --config flow/compact/config.mk --plan compact" \
	CLOCK_ECO=flow/compact/clock_eco.tcl HOLD_ECO=flow/compact/hold_eco.tcl NUM_CORES=$(COMPACT_NUM_CORES)

compact-%:
	test -f $(ECO1)/rtl/dpd_adapter.sv || $(MAKE) --no-print-directory eco1-copy
	$(MAKE) --no-print-directory $(COMPACT_VARS) $*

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
# A slew round after the hold ECO (flow/slew_eco.tcl), which only the compact derivative runs: a stage of its own
# between the ECO and the final stage, so that release 1.0's keys stay as they were.
SLEW_ECO ?=
# The clock tree hooks' sources, which enter the tree stage's key. The low-power derivative patches them.
CLOCK_HOOKS ?= flow/clock_trunk.tcl flow/clock_leaves.tcl
# The flow's SDC, which sources flow/flow.sdc where it is not that file.
FLOW_SDC ?= flow/flow.sdc
# Files that the ECO scripts read besides themselves, which enter the ECO stage's key.
ECO_SOURCES ?=
# Tries of each ECO round's apply step. A try may end with status 3 after it has added a net to the round's strip
# file (flow/lp/route_retry.tcl), and the next try starts afresh. Arguments: the round's log stem, the command.
ECO_TRIES ?= 1
eco_tries = for try in $$(seq $(ECO_TRIES)); do \
	    $(2) && break; \
	    test $$try -lt $(ECO_TRIES) && test "$$(cat $(RESULTS)/$(1)_strip.txt 2> /dev/null | wc -l)" -eq $$try || exit 1; \
	    cp $(LOGS)/$(1).log $(LOGS)/$(1)_try$$try.log; \
	done

export TMPDIR = /tmp
MAKEOVERRIDES =
SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

RESULTS = $(FLOW_WORK)/results/asap7/dpd_adapter/base
LOGS = $(FLOW_WORK)/logs/asap7/dpd_adapter/base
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
FLOORPLAN_KEY := $(call key,$(SYNTH_KEY) $(FLOW_ARGS),$(sort flow/flow.sdc $(FLOW_SDC)) constraints/func.sdc $(FLOORPLAN_HOOKS),TIMING FLOORPLAN)
GLOBAL_PLACE_KEY := $(call key,$(FLOORPLAN_KEY),flow/scan_stitch.tcl,PLACEMENT)
PLACE_KEY := $(call key,$(GLOBAL_PLACE_KEY),flow/supplies.tcl,PLACEMENT)
CTS_KEY := $(call key,$(PLACE_KEY),$(CLOCK_HOOKS) $(sort flow/flow.sdc $(FLOW_SDC)) constraints/func.sdc,CLOCK_TREE)
ROUTE_KEY := $(call key,$(CTS_KEY),flow/supplies.tcl,ROUTING)
ECO_KEY := $(call key,$(ROUTE_KEY) $(ECO_HOLD_PIN),flow/eco.tcl $(CLOCK_ECO) $(filter-out flow/eco.tcl,$(HOLD_ECO)) $(ECO_SOURCES),ECO)
SLEW_KEY := $(call key,$(ECO_KEY),$(SLEW_ECO) flow/eco.tcl,ECO)
FINAL_KEY := $(call key,$(if $(SLEW_ECO),$(SLEW_KEY),$(ECO_KEY)),flow/layer_rc.tcl,REPORTS)

# A stamp counts only while its database is there.
stamp = $(if $(wildcard $(RESULTS)/$(2)),,$(shell rm -f $(STAMPS)/$(1).*))$(STAMPS)/$(1).$(3)

SYNTH_STAMP := $(call stamp,synth,1_synth.odb,$(SYNTH_KEY))
FLOORPLAN_STAMP := $(call stamp,floorplan,2_floorplan.odb,$(FLOORPLAN_KEY))
GLOBAL_PLACE_STAMP := $(call stamp,global_place,3_3_place_gp.odb,$(GLOBAL_PLACE_KEY))
PLACE_STAMP := $(call stamp,place,3_place.odb,$(PLACE_KEY))
CTS_STAMP := $(call stamp,cts,4_cts.odb,$(CTS_KEY))
ROUTE_STAMP := $(call stamp,route,5_route.odb,$(ROUTE_KEY))
ECO_STAMP := $(call stamp,eco,5_4_eco.odb,$(ECO_KEY))
SLEW_STAMP := $(call stamp,slew,5_5_slew_eco.odb,$(SLEW_KEY))
FINAL_STAMP := $(call stamp,final,6_final.odb,$(FINAL_KEY))
# The routed database that the final stage takes.
ECO_ODB = $(if $(SLEW_ECO),5_5_slew_eco.odb,5_4_eco.odb)

.PHONY: synth floorplan global_place place cts route eco slew final check-floorplan ci-flow die-size
synth: $(SYNTH_STAMP)
floorplan: $(FLOORPLAN_STAMP)
global_place: $(GLOBAL_PLACE_STAMP)
place: $(PLACE_STAMP)
cts: $(CTS_STAMP)
route: $(ROUTE_STAMP)
eco: $(ECO_STAMP)
slew: $(SLEW_STAMP)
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
	cp $(FLOW_SDC) $(RESULTS)/1_synth.sdc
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
	rm -f $(STAMPS)/eco.* $(RESULTS)/5_4_eco.odb $(RESULTS)/5_4_eco_edits.txt $(RESULTS)/5_4_clock_eco.odb \
	    $(RESULTS)/5_4_clock_eco_strip.txt $(RESULTS)/5_4_eco_strip.txt
	$(if $(CLOCK_ECO),$(ORFS) DONT_USE_CELLS='$(DONT_USE_CELLS)' CLOCK_ECO_STEP=select run \
	    RUN_SCRIPT=$(CURDIR)/$(CLOCK_ECO) RUN_LOG_NAME_STEM=5_4_clock_eco_select)
	$(if $(CLOCK_ECO),$(call eco_tries,5_4_clock_eco,flock $(ROUTER_LOCK) $(ORFS) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	    CLOCK_ECO_STEP=apply run RUN_SCRIPT=$(CURDIR)/$(CLOCK_ECO) RUN_LOG_NAME_STEM=5_4_clock_eco))
	$(ORFS) DONT_USE_CELLS='$(DONT_USE_CELLS)' ECO_STEP=select ECO_HOLD_PIN='$(subst $$,$$$$,$(ECO_HOLD_PIN))' run \
	    RUN_SCRIPT=$(CURDIR)/$(HOLD_ECO) RUN_LOG_NAME_STEM=5_4_eco_select
	$(call eco_tries,5_4_eco,flock $(ROUTER_LOCK) $(ORFS) DONT_USE_CELLS='$(DONT_USE_CELLS)' ECO_STEP=apply run \
	    RUN_SCRIPT=$(CURDIR)/$(HOLD_ECO) RUN_LOG_NAME_STEM=5_4_eco)
	touch $@

# The slew round picks its edits in one session and makes them in a second, fresh one (see flow/slew_eco.tcl).
$(SLEW_STAMP): | $(ECO_STAMP)
	rm -f $(STAMPS)/slew.* $(RESULTS)/5_5_slew_eco.odb $(RESULTS)/5_5_slew_eco_edits.txt
	$(ORFS) DONT_USE_CELLS='$(DONT_USE_CELLS)' SLEW_ECO_STEP=select run RUN_SCRIPT=$(CURDIR)/$(SLEW_ECO) \
	    RUN_LOG_NAME_STEM=5_5_slew_eco_select
	mkdir -p $(dir $(ROUTER_LOCK))
	flock $(ROUTER_LOCK) $(ORFS) DONT_USE_CELLS='$(DONT_USE_CELLS)' SLEW_ECO_STEP=apply run \
	    RUN_SCRIPT=$(CURDIR)/$(SLEW_ECO) RUN_LOG_NAME_STEM=5_5_slew_eco
	touch $@

# ORFS's do-finish starts from 5_route.odb. Density fill is off on this platform, so its first step is only a copy,
# and the final stage copies the ECO's database (or the slew round's) in its place.
$(FINAL_STAMP): | $(if $(SLEW_ECO),$(SLEW_STAMP),$(ECO_STAMP))
	rm -f $(STAMPS)/final.*
	cp $(RESULTS)/$(ECO_ODB) $(RESULTS)/6_1_fill.odb
	cp $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc
	$(ORFS) DONT_USE_CELLS='$(DONT_USE_CELLS)' do-6_final.sdc do-6_report elapsed
	$(ORFS) DONT_USE_CELLS='$(DONT_USE_CELLS)' do-gds
	touch $@

# CHECKS
# The slew round's final test (tests/slew_round_guard.tcl) on a database of the flow folder, SLEW_GUARD_ODB.
SLEW_GUARD_ODB ?= 5_5_slew_eco.odb
.PHONY: check-slew-round
check-slew-round:
	$(ORFS) SLEW_GUARD_ODB=$(SLEW_GUARD_ODB) SLEW_GUARD_SPEF=$(abspath $(FLOW_WORK))/slew_guard.spef run \
	    RUN_SCRIPT=$(CURDIR)/tests/slew_round_guard.tcl RUN_LOG_NAME_STEM=slew_round_guard_$(basename $(SLEW_GUARD_ODB))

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
# the bench on the low-power derivative's copy, and, for release 1.0 and both derivatives, the flow through global
# placement with its own checks and the early constraint check; then the idle core reset of minimum width, the port
# handshakes at each reset, the count of each macro's clock pulses against its chip enable and the SRAM models' guard
# behind a gate. The branches run side by side.
CI_OUT = build/ci
SIGNOFF = signoff run signoff/dpd_adapter.toml

.PHONY: ci ci-model ci-function ci-function-eco1 ci-function-lp ci-early ci-early-compact ci-early-lp ci-reset-width \
	ci-port-reset ci-macro-clock-pulses ci-sram-guard test signoff
ci:
	$(MAKE) --no-print-directory -j9 ci-model ci-function ci-function-eco1 ci-function-lp ci-early ci-early-compact \
	    ci-early-lp ci-reset-width ci-port-reset ci-macro-clock-pulses ci-sram-guard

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

ci-port-reset: eco1-copy
	$(MAKE) --no-print-directory port-reset

# The low-power derivative's mutants and coverage run only in its whole sign-off run.
ci-function-lp:
	$(MAKE) --no-print-directory lp-copy
	$(LP_SIGNOFF) --only lock,design,bench -j 2 --out $(CI_OUT)/function_lp

ci-early-lp:
	$(MAKE) --no-print-directory lp-ci-flow
	$(LP_SIGNOFF) --early $(LP_RESULTS)/3_3_place_gp.odb --out $(CI_OUT)/early_lp

ci-macro-clock-pulses:
	$(MAKE) --no-print-directory lp-copy
	$(MAKE) --no-print-directory macro-clock-pulses

ci-sram-guard:
	$(MAKE) --no-print-directory lp-copy
	$(MAKE) --no-print-directory sram-guard

test: ci-model ci-function ci-function-eco1

# An idle core reset of the minimum width at the worst phase against pclk, after two shorter ones, on the patched
# copy. RESET_WIDTH_ARGS=+width_ps=N puts another width in place of the minimum.
RESET_WIDTH_OUT = build/reset_width
RESET_WIDTH_ARGS ?=

.PHONY: reset-width
reset-width:
	test -f $(ECO1)/rtl/dpd_adapter.sv || $(MAKE) --no-print-directory eco1-copy
	mkdir -p $(RESET_WIDTH_OUT)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Itests --top-module reset_width_tb -Mdir $(RESET_WIDTH_OUT) \
	    -o reset_width tests/reset_width_tb.sv $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	    rtl/models/*.sv $(ECO1)/rtl/*.sv > $(RESET_WIDTH_OUT)/build.log 2>&1 || (tail -n 5 $(RESET_WIDTH_OUT)/build.log; exit 1)
	$(RESET_WIDTH_OUT)/reset_width +verilator+quiet $(RESET_WIDTH_ARGS)

# PORT HANDSHAKES AT A RESET
# Both streams at the third clk edge of a core reset, an APB access at the third pclk edge of an APB reset, and STATUS
# read back to back at the end of solves that an APB reset met while armed, on release 1.0's RTL and on the patched
# copy. PORT_RESET_RTL names other RTL folders, and PORT_RESET_ARGS=+scenario=stream (or apb, status) runs one of the
# three. The builds run one after another at four threads, then the simulations side by side, each on one thread, and
# their logs are printed in order.
PORT_RESET_OUT = build/port_reset
PORT_RESET_RTL ?= rtl $(ECO1)/rtl
PORT_RESET_ARGS ?=

.PHONY: port-reset
port-reset:
	test -f $(ECO1)/rtl/dpd_adapter.sv || $(MAKE) --no-print-directory eco1-copy
	for folder in $(PORT_RESET_RTL); do \
	    out=$(PORT_RESET_OUT)/$$(echo $$folder | tr / _); \
	    mkdir -p $$out; \
	    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Itests --top-module port_reset_tb -Mdir $$out \
	        -o port_reset tests/port_reset_tb.sv $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	        rtl/models/*.sv $$folder/*.sv > $$out/build.log 2>&1 || { tail -n 5 $$out/build.log; echo "FAIL port_reset: $$folder does not build"; exit 1; }; \
	done
	pids=""; \
	for folder in $(PORT_RESET_RTL); do \
	    out=$(PORT_RESET_OUT)/$$(echo $$folder | tr / _); \
	    timeout 300 $$out/port_reset +verilator+quiet +rtl=$$folder $(PORT_RESET_ARGS) > $$out/run.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	set -- $$pids; \
	failed=""; \
	for folder in $(PORT_RESET_RTL); do \
	    out=$(PORT_RESET_OUT)/$$(echo $$folder | tr / _); \
	    wait $$1; status=$$?; shift; \
	    cat $$out/run.log; \
	    if [ $$status -eq 124 ]; then failed="$$failed $$folder (timeout)"; \
	    elif [ $$status -ne 0 ] || ! tail -n 1 $$out/run.log | grep -q '^PASS port_reset:'; then failed="$$failed $$folder"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL port_reset:$$failed"; exit 1; fi; \
	echo "PASS port_reset: $(PORT_RESET_RTL)"

# MACRO CLOCK PULSES
# The low-power derivative's SRAM clock gates on the workload, through a checker bound into each SRAM wrapper. A gate
# held open changes no output, so the bench alone cannot see it. The run fails unless the bench passes and the
# checker's summary, which must be the last line, says PASS. MACRO_CLOCK_FAULT=PATCH applies a patch to a copy of
# the derivative's RTL and bench in the build folder and checks that instead.
MACRO_CLOCK_OUT = build/macro_clock_pulses
MACRO_CLOCK_FAULT ?=
MACRO_CLOCK_SOURCE = $(if $(MACRO_CLOCK_FAULT),$(MACRO_CLOCK_OUT)/lp,$(LP))

.PHONY: macro-clock-pulses
macro-clock-pulses:
	test -d $(LP)/rtl || $(MAKE) --no-print-directory lp-copy
	rm -rf $(MACRO_CLOCK_OUT)/lp $(MACRO_CLOCK_OUT)/report.txt
	mkdir -p $(MACRO_CLOCK_OUT)
	$(if $(MACRO_CLOCK_FAULT),mkdir $(MACRO_CLOCK_OUT)/lp && cp -r $(LP)/rtl $(LP)/tb $(MACRO_CLOCK_OUT)/lp/)
	$(if $(MACRO_CLOCK_FAULT),patch -s -p1 -d $(MACRO_CLOCK_OUT)/lp < $(MACRO_CLOCK_FAULT))
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
	    --x-initial unique --x-assign unique --top-module dpd_adapter_tb -Mdir $(MACRO_CLOCK_OUT)/obj -o bench \
	    $(MACRO_CLOCK_SOURCE)/tb/dpd_adapter_tb.sv $(MACRO_CLOCK_SOURCE)/rtl/*.sv $(MACRO_CLOCK_SOURCE)/rtl/models/*.sv \
	    $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v tests/macro_clock_check.sv \
	    > $(MACRO_CLOCK_OUT)/build.log 2>&1 || (tail -n 5 $(MACRO_CLOCK_OUT)/build.log; exit 1)
	timeout 600 $(MACRO_CLOCK_OUT)/obj/bench +verilator+quiet +verilator+seed+1 +test=workload +period_ns=0.943 \
	    > $(MACRO_CLOCK_OUT)/report.txt 2>&1; \
	status=$$?; \
	grep '^BENCH\|^macro clock\|^MACRO CLOCK' $(MACRO_CLOCK_OUT)/report.txt; \
	[ $$status = 0 ] || { echo "the bench exited with status $$status"; exit 1; }; \
	grep -q '^BENCH PASS$$' $(MACRO_CLOCK_OUT)/report.txt || { echo "the bench did not pass"; exit 1; }; \
	tail -n 1 $(MACRO_CLOCK_OUT)/report.txt | grep -q '^MACRO CLOCK PASS ' || \
	    { echo "the report does not end in MACRO CLOCK PASS"; exit 1; }

# SRAM MODEL GUARD
# The low-power derivative's SRAM wrappers with their macro models, in Icarus and in Verilator. Behind the clock
# gate a cycle with ce low brings the macro no edge, and the read data sampled one cycle late must be unknown
# (in Verilator, another word). Each simulator's report must end in SRAM GUARD PASS. SRAM_GUARD_MODELS=DIR takes
# the macro models from DIR, and the frozen models (rtl/models) must fail.
SRAM_GUARD_OUT = build/sram_guard
SRAM_GUARD_MODELS ?= $(LP)/rtl/models
SRAM_GUARD_SOURCES = tests/sram_guard_tb.sv $(addprefix $(LP)/rtl/,sram_64x256.sv sram_256x256.sv sram_256x64.sv \
    clock_gate.sv) $(SRAM_GUARD_MODELS)/*.sv $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: sram-guard
sram-guard:
	test -d $(LP)/rtl || $(MAKE) --no-print-directory lp-copy
	rm -rf $(SRAM_GUARD_OUT)
	mkdir -p $(SRAM_GUARD_OUT)
	iverilog -g2012 -s sram_guard_tb -o $(SRAM_GUARD_OUT)/icarus.vvp $(SRAM_GUARD_SOURCES) \
	    > $(SRAM_GUARD_OUT)/icarus_build.log 2>&1 && \
	    timeout 60 vvp -n $(SRAM_GUARD_OUT)/icarus.vvp > $(SRAM_GUARD_OUT)/icarus.txt 2>&1; \
	    echo $$? > $(SRAM_GUARD_OUT)/icarus.status
	verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
	    --x-initial unique --x-assign unique --top-module sram_guard_tb -Mdir $(SRAM_GUARD_OUT)/obj -o bench \
	    $(SRAM_GUARD_SOURCES) > $(SRAM_GUARD_OUT)/verilator_build.log 2>&1 && \
	    timeout 60 $(SRAM_GUARD_OUT)/obj/bench +verilator+quiet +verilator+seed+1 > $(SRAM_GUARD_OUT)/verilator.txt 2>&1; \
	    echo $$? > $(SRAM_GUARD_OUT)/verilator.status
	status=0; \
	for simulator in icarus verilator; do \
	    report=$(SRAM_GUARD_OUT)/$$simulator.txt; \
	    if [ ! -f $$report ]; then \
	        tail -n 5 $(SRAM_GUARD_OUT)/$${simulator}_build.log; echo "$$simulator: the build failed"; status=1; continue; \
	    fi; \
	    grep '^sram guard: ERROR\| [1-9][0-9]* failures$$\|FAIL' $$report | sed "s/^/$$simulator: /"; \
	    if [ "$$(cat $(SRAM_GUARD_OUT)/$$simulator.status)" != 0 ]; then \
	        echo "$$simulator: exit status $$(cat $(SRAM_GUARD_OUT)/$$simulator.status)"; status=1; \
	    fi; \
	    if [ "$$(tail -n 1 $$report)" != "SRAM GUARD PASS" ]; then \
	        echo "$$simulator: the report does not end in SRAM GUARD PASS"; status=1; \
	    else \
	        echo "$$simulator: SRAM GUARD PASS"; \
	    fi; \
	done; \
	exit $$status

# SIGN-OFF
# make signoff signs off the configurations in CONFIGS, by default those that the current release changes, and shows
# for every other configuration that its stage keys and sign-off files are those of its last release run
# (runs/release_keys.txt). A configuration whose inputs differ fails the target by name, and make signoff
# CONFIGS="..." rebuilds any set. For each configuration in CONFIGS, views-NAME runs its flow to GDS, sign-off's
# parasitics and the hand-off views built from them (the whole runs compare the committed views with those built);
# whole-NAME then runs the signoff command on it, and own-NAME the project's own scripts on its routed database.
# Two of these run side by side (make -j2): a flow takes eight or twelve threads and a whole run seven. A detailed
# router peaks at 30 GB, a whole run at 13 to 20 GB, and two whole runs side by side at 39 GB of 48, so the routers
# take turns and no whole run starts beside one: each router holds ROUTER_LOCK alone, each whole run shares it with
# the other whole runs only, and the whole runs start once every configuration's views are built. In R17, where they
# did not wait, the kernel stopped a router for memory. ROUTER_LOCK may name one file for several build folders on the
# machine. Views stop their configuration's chain when they fail, since what follows reads them, and that
# configuration's whole run and own scripts are then not started; every other whole run and own script runs to the
# end (make -k), and the target fails when any of them does, or when any views fail.
# The whole runs write their figures to runs/signoff.csv (--record). A release run, from a fresh clean checkout of
# the release commit where the signoff command finds the locked files, sets RELEASE=1: the whole runs are then the
# release runs (--release), which may not record and whose record check compares the figures with the committed
# runs/signoff.csv.
REPORTS = $(FLOW_WORK)/reports/asap7/dpd_adapter/base
CHECKS_OUT = build/checks
OWN_TIMING_CHECKS = clock_report stage_table fanout_table
SIGNOFF_OUT = build/signoff/dpd_adapter
PARASITICS_OUT = build/signoff_spef
ECO1_SIGNOFF = signoff run signoff/dpd_adapter_eco1.toml
ECO1_SIGNOFF_OUT = build/signoff/dpd_adapter_eco1
COMPACT_SIGNOFF = signoff run signoff/dpd_adapter_compact.toml
COMPACT_SIGNOFF_OUT = build/signoff/dpd_adapter_compact
LP_SIGNOFF = signoff run signoff/dpd_adapter_lp.toml
WHOLE_RUN_JOBS = 7
WHOLE_RUN_MODE = $(if $(RELEASE),--release,--record)
ROUTER_LOCK ?= build/router.lock
RELEASE_CONFIGS = dpd_adapter dpd_adapter_eco1 dpd_adapter_compact dpd_adapter_lp
CONFIGS ?= dpd_adapter_lp
RELEASE_KEYS = runs/release_keys.txt

.PHONY: own-checks own-checks-all signoff-parasitics release-views compact-views lp-views release-keys \
	release-keys-check release-keys-record
signoff:
	$(if $(filter-out $(RELEASE_CONFIGS),$(CONFIGS)),@echo "unknown configuration: $(filter-out $(RELEASE_CONFIGS),$(CONFIGS))"; exit 1)
	$(MAKE) --no-print-directory eco1-copy
	$(MAKE) --no-print-directory lp-copy
	status=0; \
	$(MAKE) -s --no-print-directory release-keys-check || status=1; \
	rm -f $(addprefix build/views_built.,$(CONFIGS)); \
	$(MAKE) --no-print-directory -k -j2 $(addprefix views-built-,$(CONFIGS)) || status=1; \
	built=$$(for config in $(CONFIGS); do test -f build/views_built.$$config && echo $$config; done); \
	for config in $(CONFIGS); do \
	    test -f build/views_built.$$config || echo "FAIL: the views of $$config were not built, so it has no whole run"; \
	done; \
	test -z "$$built" || $(MAKE) --no-print-directory -k -j2 VIEWS_BUILT=1 \
	    $$(for config in $$built; do echo whole-$$config own-$$config; done) || status=1; \
	for config in $$built; do tail -n 1 build/signoff_$$config.log build/own_checks_$$config.log; done; \
	exit $$status

views-built-%: views-%
	touch build/views_built.$*

# VIEWS
views-dpd_adapter:
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory signoff-parasitics
	$(MAKE) --no-print-directory handoff HANDOFF_PARASITICS=$(PARASITICS_OUT)/parasitics \
	    HANDOFF_RUN='make signoff, final stage key $(FINAL_KEY)'

# The ECO starts from release 1.0's database, so it waits for release 1.0's views when both are signed off.
views-dpd_adapter_eco1: $(if $(filter dpd_adapter,$(CONFIGS)),views-dpd_adapter)
	$(MAKE) --no-print-directory eco1
	$(MAKE) --no-print-directory signoff-parasitics SIGNOFF='$(ECO1_SIGNOFF)' PARASITICS_OUT=$(ECO1)/signoff_spef
	$(MAKE) --no-print-directory handoff HANDOFF_OUT=$(ECO1)/handoff HANDOFF_ODB=$(ECO1_RESULTS)/6_final.odb \
	    HANDOFF_PARASITICS=$(ECO1)/signoff_spef/parasitics HANDOFF_CHECKS=$(ECO1)/checks \
	    HANDOFF_RUN='make signoff, ECO stage key $(ECO1_KEY)'

views-dpd_adapter_compact: compact-views

views-dpd_adapter_lp: lp-views

release-views: views-dpd_adapter views-dpd_adapter_eco1

compact-views: compact-final
	$(MAKE) --no-print-directory signoff-parasitics SIGNOFF='$(COMPACT_SIGNOFF)' PARASITICS_OUT=$(COMPACT)/signoff_spef
	$(MAKE) --no-print-directory handoff HANDOFF_OUT=$(COMPACT)/handoff HANDOFF_ODB=$(COMPACT_RESULTS)/6_final.odb \
	    HANDOFF_PARASITICS=$(COMPACT)/signoff_spef/parasitics HANDOFF_CHECKS=$(COMPACT)/checks \
	    HANDOFF_RUN='make signoff, compact final stage'

lp-views: lp-final
	$(MAKE) --no-print-directory signoff-parasitics SIGNOFF='$(LP_SIGNOFF)' PARASITICS_OUT=$(LP)/signoff_spef
	$(MAKE) --no-print-directory handoff HANDOFF_OUT=$(LP)/handoff HANDOFF_ODB=$(LP_RESULTS)/6_final.odb \
	    HANDOFF_PARASITICS=$(LP)/signoff_spef/parasitics HANDOFF_CHECKS=$(LP)/checks \
	    HANDOFF_RUN='make signoff, low-power final stage'

# WHOLE RUNS AND OWN SCRIPTS
# VIEWS_BUILT=1 (make signoff's second step) starts them without building the views again.
whole-%: $(if $(VIEWS_BUILT),,views-%)
	mkdir -p $(dir $(ROUTER_LOCK))
	flock -s $(ROUTER_LOCK) signoff run signoff/$*.toml -j $(WHOLE_RUN_JOBS) $(WHOLE_RUN_MODE) --out build/signoff/$* > build/signoff_$*.log 2>&1

own_checks_vars.dpd_adapter =
own_checks_vars.dpd_adapter_eco1 = CHECK_RESULTS=$(ECO1_RESULTS) CHECK_REPORTS=$(ECO1_REPORTS) CHECKS_OUT=$(ECO1)/checks
own_checks_vars.dpd_adapter_compact = CHECK_RESULTS=$(COMPACT_RESULTS) CHECK_REPORTS=$(COMPACT_REPORTS) \
	CHECKS_OUT=$(COMPACT)/checks
own_checks_vars.dpd_adapter_lp = CHECK_RESULTS=$(LP_RESULTS) CHECK_REPORTS=$(LP_REPORTS) CHECKS_OUT=$(LP)/checks

own-%: $(if $(VIEWS_BUILT),,views-%)
	$(MAKE) -s --no-print-directory own-checks $(own_checks_vars.$*) > build/own_checks_$*.log 2>&1

# The own scripts on every released database, one after the other; all run, and the target fails when any fails.
own-checks-all:
	status=0; \
	for config in $(RELEASE_CONFIGS); do \
	    echo "own scripts, $$config:"; $(MAKE) -s --no-print-directory own-$$config || status=1; \
	    cat build/own_checks_$$config.log; \
	done; \
	exit $$status

# RELEASE KEYS
# Each configuration's stage keys, and a checksum of its sign-off configuration, its limits, the bench and its
# patches. runs/release_keys.txt holds them as its last release run had them, written by make release-keys-record
# RELEASE_RUN=RUN CONFIGS="..." from the release commit, which replaces those configurations' lines.
config_files.dpd_adapter = signoff/dpd_adapter.toml signoff/dpd_adapter.limits.toml tb/dpd_adapter_tb.sv
config_files.dpd_adapter_eco1 = signoff/dpd_adapter_eco1.toml signoff/dpd_adapter.limits.toml tb/dpd_adapter_tb.sv \
	$(ECO1_PATCHES)
config_files.dpd_adapter_compact = signoff/dpd_adapter_compact.toml signoff/dpd_adapter_compact.limits.toml \
	tb/dpd_adapter_tb.sv $(ECO1_PATCHES)
config_files.dpd_adapter_lp = signoff/dpd_adapter_lp.toml signoff/dpd_adapter_lp.limits.toml tb/dpd_adapter_tb.sv \
	$(LP_PATCHES)
config_keys.dpd_adapter = $(MAKE) -s --no-print-directory stage-keys
config_keys.dpd_adapter_eco1 = $(MAKE) -s --no-print-directory stage-keys eco1-key
config_keys.dpd_adapter_compact = $(MAKE) -s --no-print-directory compact-stage-keys
config_keys.dpd_adapter_lp = $(MAKE) -s --no-print-directory lp-stage-keys

release-keys:
	@for config in $(RELEASE_CONFIGS); do \
	    $(MAKE) -s --no-print-directory release-keys-one CONFIG=$$config || exit 1; \
	done

release-keys-one:
	@keys=$$($(config_keys.$(CONFIG)) | awk 'NF == 2 { printf "%s=%s ", $$1, $$2 }'); \
	test -n "$$keys" || { echo "no stage keys for $(CONFIG)"; exit 1; }; \
	echo "$(CONFIG) $${keys}files=$$(cat $(config_files.$(CONFIG)) | sha1sum | cut -c1-16)"

release-keys-check:
	@test -f $(RELEASE_KEYS) || { echo "FAIL: no $(RELEASE_KEYS)"; exit 1; }; \
	status=0; \
	for config in $(filter-out $(CONFIGS),$(RELEASE_CONFIGS)); do \
	    recorded=$$(awk -v name=$$config '$$1 == name { line = $$1; for (i = 3; i <= NF; i++) line = line " " $$i; print line }' \
	        $(RELEASE_KEYS)); \
	    current=$$($(MAKE) -s --no-print-directory release-keys-one CONFIG=$$config); \
	    run=$$(awk -v name=$$config '$$1 == name { print $$2 }' $(RELEASE_KEYS)); \
	    if [ -z "$$recorded" ]; then \
	        echo "FAIL: $$config has no release run in $(RELEASE_KEYS); rebuild it with make signoff CONFIGS=$$config"; status=1; \
	    elif [ "$$recorded" != "$$current" ]; then \
	        echo "FAIL: $$config differs from its release run $$run; rebuild it with make signoff CONFIGS=$$config"; \
	        diff <(echo "$$recorded" | tr ' ' '\n') <(echo "$$current" | tr ' ' '\n') | grep '^[<>]'; status=1; \
	    else \
	        echo "$$config: inputs as in its release run $$run"; \
	    fi; \
	done; \
	exit $$status

release-keys-record:
	@test -n "$(RELEASE_RUN)" || { echo "RELEASE_RUN=RUN is needed"; exit 1; }
	@{ echo "# Written by make release-keys-record: configuration, release run, stage keys and sign-off files."; \
	  for config in $(RELEASE_CONFIGS); do \
	    case " $(CONFIGS) " in \
	        *" $$config "*) $(MAKE) -s --no-print-directory release-keys-one CONFIG=$$config | \
	            awk -v run=$(RELEASE_RUN) '{ $$1 = $$1 " " run; print }' ;; \
	        *) grep "^$$config " $(RELEASE_KEYS) || true ;; \
	    esac; \
	  done; } > $(RELEASE_KEYS).new && mv $(RELEASE_KEYS).new $(RELEASE_KEYS)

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
# may be reading the copy while the ECO stage makes it again. A lock on the folder lets one copy run at a time, since
# the branches of make ci make the same copy side by side. Arguments: the folder, its parts, the patches.
patched_copy = mkdir -p $(1); exec 9> $(1).lock; flock 9; \
	rm -rf $(1)/new; \
	mkdir -p $(1)/new/flow; \
	cp -r rtl tb design.json $(1)/new/; \
	cp $(CLOCK_HOOKS) $(1)/new/flow/; \
	for patch in $(3); do patch -s -p1 -d $(1)/new < $$patch || exit 1; done; \
	sed -i -E 's\#"(rtl|tb)/\#"$(1)/\1/\#' $(1)/new/design.json; \
	for part in $(2); do \
	    diff -r -q $(1)/new/$$part $(1)/$$part > /dev/null 2>&1 || { rm -rf $(1)/$$part && mv $(1)/new/$$part $(1)/; } || exit 1; \
	done; \
	rm -rf $(1)/new

eco1-copy:
	$(call patched_copy,$(ECO1),rtl tb design.json,$(ECO1_PATCHES))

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
	CLOCK_ECO=flow/compact/clock_eco.tcl HOLD_ECO=flow/compact/hold_eco.tcl SLEW_ECO=flow/slew_eco.tcl \
	NUM_CORES=$(COMPACT_NUM_CORES)

compact-%:
	test -f $(ECO1)/rtl/dpd_adapter.sv || $(MAKE) --no-print-directory eco1-copy
	$(MAKE) --no-print-directory $(COMPACT_VARS) $*

# LOW-POWER DERIVATIVE
# Release 1.3's derivative: the compact derivative with every SRAM clocked through a gate on its chip enable and the
# conversion's datapath clocked only while a beat is in flight. Its RTL is release 1.1's with the power patches
# (lp/) applied after eco/, and its clock tree hooks are release 1.0's with flow/lp/clock_tree.patch, all in the copy
# build/lp. The compact derivative's floorplan and flow settings hold, with flow/lp/config.mk on top.
LP = build/lp
LP_PATCHES = $(ECO1_PATCHES) $(sort $(wildcard lp/*.patch)) flow/lp/clock_tree.patch
LP_NUM_CORES = 8
LP_FLOW_WORK = $(LP)/pnr
LP_RESULTS = $(LP_FLOW_WORK)/results/asap7/dpd_adapter/base
LP_REPORTS = $(LP_FLOW_WORK)/reports/asap7/dpd_adapter/base
LP_VARS = FLOW_WORK=$(LP_FLOW_WORK) RTL_FILES="$(addprefix $(LP)/,$(RTL_FILES))" \
	FLOW_CONFIG=flow/lp/config.mk KEY_CONFIGS="flow/config.mk flow/compact/config.mk flow/lp/config.mk" \
	FLOORPLAN_HOOKS="flow/macros.tcl flow/compact/macros.tcl flow/scan_swap.tcl flow/pins.tcl flow/compact/pins.tcl flow/pdn.tcl" \
	FLOORPLAN_CHECK="--config flow/config.mk --config flow/compact/config.mk --config flow/lp/config.mk --plan compact" \
	CLOCK_HOOKS="flow/clock_trunk.tcl flow/clock_leaves.tcl flow/lp/clock_tree.patch" \
	CLOCK_ECO=flow/lp/clock_eco.tcl HOLD_ECO=flow/lp/hold_eco.tcl ECO_TRIES=4 NUM_CORES=$(LP_NUM_CORES) FLOW_SDC=flow/lp/flow.sdc \
	ECO_SOURCES="flow/lp/route_retry.tcl flow/compact/clock_eco.tcl flow/compact/hold_eco.tcl"

.PHONY: lp-copy
lp-copy:
	$(call patched_copy,$(LP),rtl tb design.json flow,$(LP_PATCHES))

lp-%:
	$(MAKE) --no-print-directory lp-copy
	$(MAKE) --no-print-directory $(LP_VARS) $*

# STAGE KEYS
# Each stage's key, for the configuration that the variables select (make compact-stage-keys, lp-stage-keys).
.PHONY: stage-keys eco1-key
stage-keys:
	@echo "synth $(SYNTH_KEY)"; echo "floorplan $(FLOORPLAN_KEY)"; echo "global_place $(GLOBAL_PLACE_KEY)"; \
	echo "place $(PLACE_KEY)"; echo "cts $(CTS_KEY)"; echo "route $(ROUTE_KEY)"; echo "eco $(ECO_KEY)"; \
	$(if $(SLEW_ECO),echo "slew $(SLEW_KEY)";) echo "final $(FINAL_KEY)"

eco1-key:
	@echo "eco1 $(ECO1_KEY)"

# CONVERSION GATE PROOF
# For the proof the gated copy is rewritten so that its datapath registers stay on clk and load when
# the gate's own enable (ENA or SE, taken from the u_gate_data instance) is set. The cell latches ENA
# or SE while CLK is low and passes the next high phase, and the enable is settled from clk registers
# and synchronous ports well before the end of the low phase, so the gated register sees an edge at
# exactly the cycles in which the rewritten register loads. The rewrite fails if the instance or a
# data_clock register is left over. The claim is proven in parts (the valid history, one step per
# stage, the ports, and a cover that reaches every step), and holds only when every task passes.
CONVERT_GATE_PROOF = build/convert_gate_proof
CONVERT_GATE_FAULT =
CONVERT_GATE_STAGES = 01 02 03 04 05 06 07 08 09 10 11 12 13 14 15 16 17 18
CONVERT_GATE_TASKS = history ports reach $(addprefix stage,$(CONVERT_GATE_STAGES))

.PHONY: convert-gate-proof
convert-gate-proof:
	$(MAKE) --no-print-directory eco1-copy
	$(MAKE) --no-print-directory lp-copy
	rm -rf $(CONVERT_GATE_PROOF)
	mkdir -p $(CONVERT_GATE_PROOF)/lp
	cp -r $(LP)/rtl $(CONVERT_GATE_PROOF)/lp/
	$(if $(CONVERT_GATE_FAULT),patch -s -p1 -d $(CONVERT_GATE_PROOF)/lp < $(CONVERT_GATE_FAULT))
	sed 's/^module convert (/module convert_before (/' $(ECO1)/rtl/convert.sv > $(CONVERT_GATE_PROOF)/convert_before.sv
	sed -n 's/^ *clock_gate u_gate_data (\.clk(clk), \.enable(\([^()]*\)), \.scan_en(\([^()]*\)), \.gclk(data_clock));$$/\1 || \2/p' \
	    $(CONVERT_GATE_PROOF)/lp/rtl/convert.sv > $(CONVERT_GATE_PROOF)/gate_enable.txt
	test "$$(wc -l < $(CONVERT_GATE_PROOF)/gate_enable.txt)" -eq 1
	sed -e 's/^module convert (/module convert_after (/' \
	    -e '/^ *clock_gate u_gate_data /d' \
	    -e "s/@(posedge data_clock) begin/@(posedge clk) if ($$(cat $(CONVERT_GATE_PROOF)/gate_enable.txt)) begin/" \
	    $(CONVERT_GATE_PROOF)/lp/rtl/convert.sv > $(CONVERT_GATE_PROOF)/convert_after.sv
	! grep -n 'clock_gate\|posedge data_clock' $(CONVERT_GATE_PROOF)/convert_after.sv
	cp tests/formal/convert_gate.sby tests/formal/convert_gate_miter.sv $(CONVERT_GATE_PROOF)/
	cd $(CONVERT_GATE_PROOF) && sby -f -j 3 convert_gate.sby $(CONVERT_GATE_TASKS)
	for task in $(CONVERT_GATE_TASKS); do grep -q '^PASS' $(CONVERT_GATE_PROOF)/convert_gate_$$task/status || exit 1; done

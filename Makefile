# ==============================================================================
# Makefile : rex_engine physical flow
# ==============================================================================
#
# make setup | synth | floorplan | place-gp | place | cts | grt | route | final |
#      eco | signoff | own-checks-bad | correlation-split | handoff | check | race-before | f20-before |
#      synth-modules | clean
#
# Each stage is rerun when the content of what it reads changes: its stamp
# under build/flow/stamps holds their checksums and is rewritten only when one
# of them differs.

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
DESIGN_JSON  ?= design.json
NUM_CORES    := 8

BLOCK_DIR    := flow/rex_engine
FLOW_CONFIG  := $(BLOCK_DIR)/config.mk flow/baseline.mk
SETUP_DIR    := build/setup
WORK_DIR     := build/flow
STAMP_DIR    := $(WORK_DIR)/stamps
RESULTS_DIR  := $(WORK_DIR)/results/asap7/rex_engine/base
REPORTS_DIR  := $(WORK_DIR)/reports/asap7/rex_engine/base

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
.DELETE_ON_ERROR:
export TMPDIR := /tmp

VERILOG_FILES := $(shell python3 -c 'import json, os, sys; path = sys.argv[1]; \
    print(" ".join(os.path.normpath(os.path.join(os.path.dirname(path), name)) for name in json.load(open(path))["files"]))' \
    $(DESIGN_JSON) 2>/dev/null)

ifneq ($(MAKECMDGOALS),clean)
-include $(SETUP_DIR)/platform.mk
endif

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(BLOCK_DIR)/config.mk WORK_HOME=$(WORK_DIR) \
    NUM_CORES=$(NUM_CORES) SETUP_DIR=$(SETUP_DIR) VERILOG_FILES="$(VERILOG_FILES)"

.PHONY: all setup synth synth-modules floorplan place-gp place check grid-ir clean FORCE
OWN_CHECKS_DIR := build/own_checks
all: place

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# $(1) stage, $(2) files it reads
define content_stamp
$(STAMP_DIR)/$(1): $(2) FORCE
	@mkdir -p $(STAMP_DIR)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# $(1) stage, $(2) database it leaves, $(3) ORFS targets and settings.
# A later stage (cts, route, final) is one more call with its inputs.
define flow_stage
$(eval $(call content_stamp,$(1),$($(shell echo $(1) | tr a-z A-Z)_INPUTS)))
$(1): $(RESULTS_DIR)/$(2)
$(RESULTS_DIR)/$(2): $(STAMP_DIR)/$(1)
	$$(ORFS) $(3)
endef

ORFS_SCRIPTS = $(addprefix $(FLOW_HOME)/scripts/,$(1))

# ------------------------------------------------------------------------------
# Set-up
# ------------------------------------------------------------------------------

SETUP_INPUTS = flow/setup.tcl $(PLATFORM_DIR)/config.mk $(PLATFORM_DIR)/setRC.tcl \
    $(PLATFORM_DIR)/rcx_patterns.rules $(wildcard $(PLATFORM_DIR)/lef/asap7_tech_*.lef) \
    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib)

$(eval $(call content_stamp,setup,$(SETUP_INPUTS)))

setup: $(SETUP_DIR)/platform.mk

$(SETUP_DIR)/platform.mk: $(STAMP_DIR)/setup
	tclsh flow/setup.tcl $(PLATFORM_DIR) $(SETUP_DIR)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_INPUTS = $(SETUP_DIR)/platform.mk $(FLOW_CONFIG) $(BLOCK_DIR)/synth.mk $(wildcard constraints/*.sdc) \
    $(VERILOG_FILES) $(DESIGN_JSON) $(call ORFS_SCRIPTS,synth.tcl synth_canonicalize.tcl synth_preamble.tcl synth_odb.tcl)

$(eval $(call flow_stage,synth,1_synth.odb,do-yosys-canonicalize do-yosys do-1_synth))

# Cell count and area by module, from a hierarchical run beside the flow's
synth-modules: $(STAMP_DIR)/synth
	$(ORFS) FLOW_VARIANT=modules SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 \
	    do-yosys-canonicalize do-yosys
	@echo "Report: $(WORK_DIR)/reports/asap7/rex_engine/modules/synth_stat.txt"

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

FLOORPLAN_INPUTS = $(RESULTS_DIR)/1_2_yosys.v $(RESULTS_DIR)/1_synth.sdc $(wildcard constraints/*.sdc) \
    $(SETUP_DIR)/platform.mk $(SETUP_DIR)/layer_rc.tcl $(FLOW_CONFIG) $(BLOCK_DIR)/floorplan.mk \
    flow/floorplan.tcl $(BLOCK_DIR)/pins.tcl flow/scan_twins.tcl flow/scan_replace.tcl $(BLOCK_DIR)/macros.tcl \
    flow/tapcell.tcl flow/pdn.tcl \
    $(call ORFS_SCRIPTS,floorplan.tcl macro_place.tcl macro_place_util.tcl tapcell.tcl pdn.tcl)

$(RESULTS_DIR)/1_2_yosys.v $(RESULTS_DIR)/1_synth.sdc: $(RESULTS_DIR)/1_synth.odb

$(eval $(call flow_stage,floorplan,2_floorplan.odb,SETUP_SLACK_MARGIN=$(SETUP_MARGIN_FLOORPLAN) do-floorplan))

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

PLACE_INPUTS = $(RESULTS_DIR)/2_floorplan.odb $(RESULTS_DIR)/2_floorplan.sdc $(SETUP_DIR)/platform.mk \
    $(SETUP_DIR)/layer_rc.tcl $(FLOW_CONFIG) $(BLOCK_DIR)/place.mk flow/scan_stitch.tcl flow/scan_twins.tcl \
    flow/port_buffers.tcl flow/place_report.tcl \
    $(call ORFS_SCRIPTS,global_place_skip_io.tcl io_placement.tcl global_place.tcl resize.tcl detail_place.tcl)

$(RESULTS_DIR)/2_floorplan.sdc: $(RESULTS_DIR)/2_floorplan.odb

$(eval $(call flow_stage,place,3_place.odb,do-place))

# Global placement with the scan chains stitched, without resizing or detailed
# placement: the database that CI checks.
PLACE_GP_INPUTS = $(RESULTS_DIR)/2_floorplan.odb $(RESULTS_DIR)/2_floorplan.sdc $(SETUP_DIR)/platform.mk \
    $(SETUP_DIR)/layer_rc.tcl $(FLOW_CONFIG) $(BLOCK_DIR)/place.mk flow/scan_stitch.tcl flow/scan_twins.tcl \
    flow/port_buffers.tcl $(call ORFS_SCRIPTS,global_place_skip_io.tcl io_placement.tcl global_place.tcl)

$(eval $(call content_stamp,place-gp,$(PLACE_GP_INPUTS)))

place-gp: $(RESULTS_DIR)/3_3_place_gp.odb

$(RESULTS_DIR)/3_3_place_gp.odb: $(STAMP_DIR)/place-gp
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

CTS_INPUTS = $(RESULTS_DIR)/3_place.odb $(RESULTS_DIR)/3_place.sdc $(wildcard constraints/*.sdc) \
    $(SETUP_DIR)/platform.mk $(SETUP_DIR)/layer_rc.tcl $(FLOW_CONFIG) $(BLOCK_DIR)/cts.mk \
    flow/cts_trunk.tcl flow/post_cts.tcl $(call ORFS_SCRIPTS,cts.tcl)

$(RESULTS_DIR)/3_place.sdc: $(RESULTS_DIR)/3_place.odb

$(eval $(call flow_stage,cts,4_cts.odb,SETUP_SLACK_MARGIN=$(SETUP_MARGIN_CTS) HOLD_SLACK_MARGIN=$(HOLD_MARGIN_CTS) do-cts))

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

GRT_INPUTS = $(RESULTS_DIR)/4_cts.odb $(RESULTS_DIR)/4_cts.sdc $(SETUP_DIR)/platform.mk \
    $(SETUP_DIR)/layer_rc.tcl $(FLOW_CONFIG) $(BLOCK_DIR)/route.mk flow/route_global.tcl flow/route_report.tcl \
    $(call ORFS_SCRIPTS,global_route.tcl)

$(RESULTS_DIR)/4_cts.sdc: $(RESULTS_DIR)/4_cts.odb

$(eval $(call flow_stage,grt,5_1_grt.odb,SETUP_SLACK_MARGIN=$(SETUP_MARGIN_GRT) HOLD_SLACK_MARGIN=$(HOLD_MARGIN_GRT) do-5_1_grt))

ROUTE_INPUTS = $(RESULTS_DIR)/5_1_grt.odb $(RESULTS_DIR)/5_1_grt.sdc $(FLOW_CONFIG) $(BLOCK_DIR)/route.mk \
    $(call ORFS_SCRIPTS,detail_route.tcl fillcell.tcl)

$(RESULTS_DIR)/5_1_grt.sdc: $(RESULTS_DIR)/5_1_grt.odb

$(eval $(call flow_stage,route,5_route.odb,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc))

# ------------------------------------------------------------------------------
# Fill, extraction, final report and GDS
# ------------------------------------------------------------------------------

FINAL_INPUTS = $(RESULTS_DIR)/5_route.odb $(RESULTS_DIR)/5_route.sdc $(FLOW_CONFIG) \
    flow/final_layers.tcl flow/kit_cuts.tcl flow/final_timing.tcl $(call ORFS_SCRIPTS,density_fill.tcl final_report.tcl)

$(RESULTS_DIR)/5_route.sdc: $(RESULTS_DIR)/5_route.odb

$(eval $(call flow_stage,final,6_final.gds,do-finish do-gds))

$(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.spef $(RESULTS_DIR)/6_final.sdc: $(RESULTS_DIR)/6_final.gds

# ------------------------------------------------------------------------------
# Timing ECO on the routed database
# ------------------------------------------------------------------------------

# The ECO writes the eco variant's 6_1_fill, from which the stock final report
# and GDS steps run again. Its margins are what sign-off's extraction and
# derates took from the flow's own figures on earlier runs. Sign-off holds
# clock pins to 60 ps of slew at TT; the ECO judges the slow corner, where
# slews ran 6 % higher on run R08, with some room. Data slews are judged 10 %
# under sign-off's 320 ps, for the same reason.
ECO_DIR    := $(WORK_DIR)/results/asap7/rex_engine/eco
ECO_INPUTS = $(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.sdc $(RESULTS_DIR)/6_final.spef \
    $(FLOW_CONFIG) flow/eco.tcl flow/kit_cuts.tcl flow/port_buffers.tcl flow/route_global.tcl $(call ORFS_SCRIPTS,final_report.tcl)

$(eval $(call content_stamp,eco,$(ECO_INPUTS)))

eco: $(ECO_DIR)/6_final.gds

$(ECO_DIR)/6_final.gds: $(STAMP_DIR)/eco
	$(ORFS) FLOW_VARIANT=eco ECO_INPUT=../base/6_final SETUP_SLACK_MARGIN=10 HOLD_SLACK_MARGIN=5 ECO_CLOCK_SLEW_PS=55 \
	    ECO_SLEW_LIMIT_PS=288 \
	    RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=7_eco run
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

$(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.sdc $(ECO_DIR)/6_final.spef: $(ECO_DIR)/6_final.gds

# The ECO keeps the chains as stitched.
$(ECO_DIR)/scan_chains.txt: $(ECO_DIR)/6_final.gds
	cp $(RESULTS_DIR)/scan_chains.txt $@

.PHONY: cts grt route final eco


# ------------------------------------------------------------------------------
# Regressions on earlier sources
# ------------------------------------------------------------------------------

# The bench on a copy of the sources with a patch of tests/regress that puts
# back an earlier release's fault. Each run named must fail, and its first
# failure line must show the fault.
REGRESS_DIR := build/regress
REGRESS_SOURCES := $(shell git ls-files rtl tb 2>/dev/null)

# $(1) target, $(2) patch, $(3) runs, $(4) symptom
define regress_target
.PHONY: $(1)
$(REGRESS_DIR)/$(1)/Vtb: $(2) $(REGRESS_SOURCES) scripts/sim_models.sh
	bash scripts/sim_models.sh
	rm -rf $(REGRESS_DIR)/$(1)
	mkdir -p $(REGRESS_DIR)/$(1)/src
	tar -cf - $(REGRESS_SOURCES) | tar -xf - -C $(REGRESS_DIR)/$(1)/src
	patch -s -p1 -d $(REGRESS_DIR)/$(1)/src < $(2)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module rex_engine_tb \
	    -Mdir $(REGRESS_DIR)/$(1) build/sim_models/*.v $(addprefix $(REGRESS_DIR)/$(1)/src/,$(VERILOG_FILES)) \
	    $(REGRESS_DIR)/$(1)/src/tb/rex_engine_tb.sv -o Vtb > $(REGRESS_DIR)/$(1).log 2>&1

$(1): $(REGRESS_DIR)/$(1)/Vtb
	@status=0; \
	for run in $(3); do \
	    $(REGRESS_DIR)/$(1)/Vtb +test=$$$$run +period_ns=$$(BENCH_PERIOD) > $(REGRESS_DIR)/$(1)/$$$$run.log 2>&1; \
	    verdict=$$$$(grep -E '^BENCH (PASS|FAIL)' $(REGRESS_DIR)/$(1)/$$$$run.log | head -n 1); \
	    if echo "$$$$verdict" | grep -q '^BENCH FAIL .*$(4)'; then \
	        printf '%-16s fails as it must: %s\n' $$$$run "$$$$verdict"; \
	    else \
	        printf '%-16s does not show the fault: %s\n' $$$$run "$$$$verdict"; \
	        status=1; \
	    fi; \
	done; exit $$$$status
endef

RACE_SYMPTOM := was answered ERROR

# Release 1.4's AHB slave, which performs a write that it answers ERROR when
# a short core reset races the access
$(eval $(call regress_target,race-before,tests/regress/ahb_slave_release_1_4.patch,core_reset_race reset_core,$(RACE_SYMPTOM)))

# The hclk reset through a two-flop synchronizer, as in releases 1.0 to 1.3,
# which ignores a transfer in the first hclk cycle after hresetn rises
$(eval $(call regress_target,f20-before,tests/regress/hclk_reset_sync_release_1_3.patch,reset_hclk reset_core,in the first hclk cycle after hresetn rose answered OKAY with no wait state))

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Placed database of check, signoff-early and reset-paths
PLACED_DB ?= $(RESULTS_DIR)/3_place.odb

check: $(PLACED_DB)
	FLOORPLAN_DB=$(RESULTS_DIR)/2_floorplan.odb PLACE_DB=$(PLACED_DB) \
	FLOW_CONFIG=$(BLOCK_DIR)/config.mk SETUP_CONFIG=$(SETUP_DIR)/platform.mk \
	timeout 900 openroad -no_init -no_splash -threads 1 -exit scripts/check_floorplan.tcl \
	    2>&1 | tee $(REPORTS_DIR)/check_floorplan.log

# Static IR drop of the grid at floorplan, with the specification's macro
# powers and the rest of run R07's 62.9 mW spread over the tap cells
grid-ir: $(RESULTS_DIR)/2_floorplan.odb
	FLOORPLAN_DB=$(RESULTS_DIR)/2_floorplan.odb PLATFORM_DIR=$(PLATFORM_DIR) LOGIC_POWER_MW=42.4 \
	timeout 900 openroad -no_init -no_splash -threads 4 -exit scripts/grid_ir.tcl \
	    2>&1 | tee $(REPORTS_DIR)/grid_ir.log | grep -E '^(FIGURE|PASS|FAIL)'

clean:
	rm -rf $(WORK_DIR) $(SETUP_DIR)

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The views of the final layout; HANDOFF_VARIANT=base with a HANDOFF_DIR of
# its own writes those of the routed database before the timing ECO.
HANDOFF_VARIANT ?= eco
HANDOFF_DIR     ?= build/handoff
HANDOFF_CORNERS := slow fast typical
HANDOFF_MODES   := func shift
HANDOFF_SOURCE  := $(WORK_DIR)/results/asap7/rex_engine/$(HANDOFF_VARIANT)
HANDOFF_SDC     := $(abspath constraints/rex_engine.sdc)
HANDOFF_LOG_DIR := $(WORK_DIR)/logs/asap7/rex_engine/$(HANDOFF_VARIANT)
HANDOFF_RUN     = $(ORFS) FLOW_VARIANT=$(HANDOFF_VARIANT) HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) \
    REX_SDC_FILE=$(HANDOFF_SDC) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" RUN_SCRIPT=flow/handoff.tcl

# Every view is read back into OpenROAD, and a view that is missing, fails to
# load or lacks a port fails the target.
HANDOFF_CHECK   = mkdir -p $(HANDOFF_LOG_DIR) && \
    HANDOFF_DIR=$(HANDOFF_DIR) ODB=$(HANDOFF_SOURCE)/6_final.odb PLATFORM_DIR=$(PLATFORM_DIR) \
    SCAN_CHAINS=$(HANDOFF_SOURCE)/scan_chains.txt \
    bash scripts/handoff_check.sh 2>&1 | tee $(HANDOFF_LOG_DIR)/8_handoff_check.log

.PHONY: handoff handoff-check
handoff: $(HANDOFF_SOURCE)/6_final.gds $(HANDOFF_SOURCE)/scan_chains.txt
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_SOURCE)/6_final.gds $(HANDOFF_DIR)/rex_engine.gds
	python3 scripts/scan_order.py write $(HANDOFF_SOURCE)/scan_chains.txt $(HANDOFF_DIR)/rex_engine_scan_order.txt
	$(HANDOFF_RUN) HANDOFF_STEP=layout RUN_LOG_NAME_STEM=8_handoff_layout run
	for mode in $(HANDOFF_MODES); do \
	    $(HANDOFF_RUN) HANDOFF_STEP=sdc HANDOFF_MODE=$$mode RUN_LOG_NAME_STEM=8_handoff_sdc_$$mode run || exit 1; \
	done
	for corner in $(HANDOFF_CORNERS); do \
	    $(HANDOFF_RUN) HANDOFF_STEP=liberty HANDOFF_CORNER=$$corner RUN_LOG_NAME_STEM=8_handoff_liberty_$$corner run \
	        || exit 1; \
	done
	$(HANDOFF_CHECK)

# The read-back alone, on the views already in HANDOFF_DIR
handoff-check:
	$(HANDOFF_CHECK)

# The new LEF's pins and size against an earlier release's LEF
.PHONY: handoff-compare
handoff-compare:
	@test -n "$(REFERENCE_LEF)" || { echo "FAIL handoff-compare: set REFERENCE_LEF"; exit 1; }
	python3 scripts/lef_pins_compare.py $(REFERENCE_LEF) $(HANDOFF_DIR)/rex_engine.lef

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Sign-off of the final layout and the own checks on it
.PHONY: signoff
signoff: $(ECO_DIR)/6_final.gds $(ECO_DIR)/scan_chains.txt
	NUM_CORES=$(NUM_CORES) bash scripts/signoff.sh $(ECO_DIR)

# Each own layout check once on a faulty copy of the final layout
.PHONY: own-checks-bad
own-checks-bad: $(ECO_DIR)/6_final.gds $(ECO_DIR)/scan_chains.txt
	NUM_CORES=$(NUM_CORES) bash scripts/own_checks_bad.sh $(ECO_DIR)

# The correlation record's split of the wire-delay error (doc/correlation.rst),
# on the final layout and the rows that the own check wire_correlation wrote
SPLIT_DIR := build/correlation
.PHONY: correlation-split
correlation-split: $(ECO_DIR)/6_final.gds
	@test -s $(OWN_CHECKS_DIR)/wire_correlation.csv || \
	    { echo "FAIL correlation-split: no $(OWN_CHECKS_DIR)/wire_correlation.csv (run make signoff)"; exit 1; }
	mkdir -p $(SPLIT_DIR)
	REX_MODE=func ODB=$(ECO_DIR)/6_final.odb ROWS_CSV=$(OWN_CHECKS_DIR)/wire_correlation.csv \
	    OUT=$(SPLIT_DIR)/geometry.txt ESTIMATE_SPEF=$(SPLIT_DIR)/estimate.spef SDC=constraints/rex_engine.sdc \
	    RC_TCL=$(SETUP_DIR)/layer_rc.tcl PLATFORM_DIR=$(PLATFORM_DIR) \
	    timeout 1800 openroad -no_init -no_splash -threads 2 -exit scripts/correlation_split.tcl \
	    > $(SPLIT_DIR)/correlation_split_tcl.log 2>&1 || { tail -n 5 $(SPLIT_DIR)/correlation_split_tcl.log; exit 1; }
	cp $(OWN_CHECKS_DIR)/wire_correlation.csv $(SPLIT_DIR)/rows.csv
	python3 scripts/correlation_split.py $(SPLIT_DIR)/geometry.txt $(SPLIT_DIR)/rows.csv \
	    $(SPLIT_DIR)/estimate.spef $(ECO_DIR)/6_final.spef $(SETUP_DIR)/layer_rc.tcl \
	    | tee $(SPLIT_DIR)/split.txt

# ------------------------------------------------------------------------------
# Verification
# ------------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/rex_engine.toml
SIGNOFF_OUT    := build/signoff
SIGNOFF_JOBS   ?= 4
BENCH_DIR      := build/bench
BENCH_RUNS     := $(shell python3 -c 'import json; \
    print(" ".join(arg.split("=", 1)[1] for arg in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))' 2>/dev/null)
BENCH_PERIOD   := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])' 2>/dev/null)

.PHONY: ci bench cases model-test reset-x signoff-function signoff-mutants signoff-coverage signoff-early

ci:
	bash scripts/ci.sh

cases:
	python3 model/gen_cases.py --out tests/cases

model-test:
	python3 model/test_model.py
	python3 model/rex_model.py tests/cases/*

reset-x:
	bash scripts/reset_x.sh

$(BENCH_DIR)/Vtb: $(VERILOG_FILES) tb/rex_engine_tb.sv scripts/sim_models.sh
	bash scripts/sim_models.sh
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module rex_engine_tb \
	    -Mdir $(BENCH_DIR) build/sim_models/*.v $(VERILOG_FILES) tb/rex_engine_tb.sv -o Vtb > $(BENCH_DIR).log 2>&1

bench: $(BENCH_DIR)/Vtb
	@status=0; \
	for run in $(BENCH_RUNS); do \
	    $(BENCH_DIR)/Vtb +test=$$run +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$run.log 2>&1; \
	    result=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$$run.log | tail -n 1 | grep -c '^BENCH PASS'); \
	    grep -q '^BENCH FAIL' $(BENCH_DIR)/$$run.log && result=0; \
	    printf '%-14s %s %s\n' $$run $$( [ $$result = 1 ] && echo PASS || echo FAIL ) \
	        "$$(grep '^FIGURE' $(BENCH_DIR)/$$run.log | grep -v cycles | tr '\n' ' ')"; \
	    [ $$result = 1 ] || status=1; \
	done; exit $$status

# Runs outside the sign-off's twelve. This build takes REX_COUNT_PRESET,
# whose deposit into the RTL counters lets +test=err_count take ERR_COUNT
# across 2^32; the sign-off builds leave it out, because their bench may not
# reach into the design. +test=hclk_first_cycle puts a read of ERR_COUNT in
# the first hclk cycle after hresetn rises.
PRESET_BENCH_DIR := build/bench_preset

.PHONY: count-wrap hclk-first

$(PRESET_BENCH_DIR)/Vtb: $(VERILOG_FILES) tb/rex_engine_tb.sv scripts/sim_models.sh
	bash scripts/sim_models.sh
	mkdir -p $(PRESET_BENCH_DIR)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DREX_COUNT_PRESET --top-module rex_engine_tb \
	    -Mdir $(PRESET_BENCH_DIR) build/sim_models/*.v $(VERILOG_FILES) tb/rex_engine_tb.sv -o Vtb \
	    > $(PRESET_BENCH_DIR).log 2>&1

count-wrap: $(PRESET_BENCH_DIR)/Vtb
	@$(PRESET_BENCH_DIR)/Vtb +test=err_count +period_ns=$(BENCH_PERIOD) > $(PRESET_BENCH_DIR)/err_count.log 2>&1; \
	grep -E '^(ERR_COUNT wrap|BENCH)' $(PRESET_BENCH_DIR)/err_count.log; \
	grep -q '^ERR_COUNT wrap: preset' $(PRESET_BENCH_DIR)/err_count.log && \
	    ! grep -q '^BENCH FAIL' $(PRESET_BENCH_DIR)/err_count.log && \
	    grep -E '^BENCH (PASS|FAIL)' $(PRESET_BENCH_DIR)/err_count.log | tail -n 1 | grep -q '^BENCH PASS'

hclk-first: $(PRESET_BENCH_DIR)/Vtb
	@$(PRESET_BENCH_DIR)/Vtb +test=hclk_first_cycle +period_ns=$(BENCH_PERIOD) > $(PRESET_BENCH_DIR)/hclk_first_cycle.log 2>&1; \
	grep -E '^(ERR_COUNT|BENCH)' $(PRESET_BENCH_DIR)/hclk_first_cycle.log; \
	! grep -q '^BENCH FAIL' $(PRESET_BENCH_DIR)/hclk_first_cycle.log && \
	    grep -E '^BENCH (PASS|FAIL)' $(PRESET_BENCH_DIR)/hclk_first_cycle.log | tail -n 1 | grep -q '^BENCH PASS'

# The stuck tbl_read of rex_cfg changes no output: an induction over rex_cfg
# and its mutant, and one over the AHB slave and rex_cfg
.PHONY: proof-tbl-read
proof-tbl-read:
	bash scripts/proof_tbl_read.sh rtl build/proofs/tbl_read

# Intake's pack_class reloaded while no beat is looked up changes no output:
# the class map against a map with a write enable, the mutant against
# rex_intake with the reload beside it, and an induction over intake and
# rex_cfg. One fact of rex_result is assumed (scripts/proof_pack_class.sh).
.PHONY: proof-pack-class
proof-pack-class:
	bash scripts/proof_pack_class.sh rtl build/proofs/pack_class

# Lane 0's turn in its own cycle changes no output: the mutant against
# rex_lane outside that case, and an induction that the case never arises,
# given the facts of dispatch and intake that the proof lists
.PHONY: proof-lane-turn
proof-lane-turn:
	bash scripts/proof_lane_turn.sh rtl build/proofs/lane_turn

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/function -j $(SIGNOFF_JOBS)

signoff-mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(SIGNOFF_OUT)/mutants -j $(SIGNOFF_JOBS)

signoff-coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out $(SIGNOFF_OUT)/coverage -j $(SIGNOFF_JOBS)

signoff-early: $(PLACED_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DB) --out $(SIGNOFF_OUT)/early -j $(SIGNOFF_JOBS)

# ------------------------------------------------------------------------------
# Pictures and report excerpts
# ------------------------------------------------------------------------------

LAYOUT_DB  ?= $(RESULTS_DIR)/3_place.odb
PYTHON_EXE ?= /opt/eda/bin/python3

# Small picture of the latest layout for the README, cells coloured by unit
layout-image: $(LAYOUT_DB)
	ODB=$(LAYOUT_DB) BOXES=$(REPORTS_DIR)/layout_boxes.txt \
	    openroad -no_init -no_splash -exit scripts/layout_boxes.tcl
	$(PYTHON_EXE) scripts/layout_image.py $(REPORTS_DIR)/layout_boxes.txt runs/layout.png

# The README picture from the final layout, and the region of the AHB slave
# at the south edge
AHB_REGION := 14 0 50 24
.PHONY: images
images: $(ECO_DIR)/6_final.gds
	ODB=$(ECO_DIR)/6_final.odb BOXES=$(ECO_DIR)/layout_boxes.txt \
	    openroad -no_init -no_splash -exit scripts/layout_boxes.tcl
	$(PYTHON_EXE) scripts/layout_image.py $(ECO_DIR)/layout_boxes.txt runs/layout.png
	$(PYTHON_EXE) scripts/layout_image.py $(ECO_DIR)/layout_boxes.txt runs/ahb_region.png $(AHB_REGION)

# Bank net lengths and the worst paths through the banks
bank-paths: $(LAYOUT_DB)
	ODB=$(LAYOUT_DB) SDC=constraints/rex_engine.sdc REX_MODE=func PLATFORM_DIR=$(PLATFORM_DIR) \
	RC_TCL=$(SETUP_DIR)/layer_rc.tcl openroad -no_init -no_splash -threads 2 -exit scripts/bank_paths.tcl \
	    | tee $(REPORTS_DIR)/bank_paths.log

# No reset pin reaches an output between clock edges in mission mode
reset-paths: $(PLACED_DB)
	ODB=$(PLACED_DB) SDC=constraints/rex_engine.sdc REX_MODE=func PLATFORM_DIR=$(PLATFORM_DIR) \
	    openroad -no_init -no_splash -exit scripts/reset_paths.tcl

# ==============================================================================
# Makefile : rex_engine physical flow
# ==============================================================================
#
# make setup | synth | floorplan | place-gp | place | cts | grt | route | final |
#      eco | eco1 | eco2 | eco3 | signoff | own-checks-bad | correlation-split | handoff | check |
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
# slews ran 6 % higher on run R08, with some room.
ECO_DIR    := $(WORK_DIR)/results/asap7/rex_engine/eco
ECO_INPUTS = $(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.sdc $(RESULTS_DIR)/6_final.spef \
    $(FLOW_CONFIG) flow/eco.tcl flow/kit_cuts.tcl flow/port_buffers.tcl flow/route_global.tcl $(call ORFS_SCRIPTS,final_report.tcl)

$(eval $(call content_stamp,eco,$(ECO_INPUTS)))

eco: $(ECO_DIR)/6_final.gds

$(ECO_DIR)/6_final.gds: $(STAMP_DIR)/eco
	$(ORFS) FLOW_VARIANT=eco ECO_INPUT=../base/6_final SETUP_SLACK_MARGIN=10 HOLD_SLACK_MARGIN=5 ECO_CLOCK_SLEW_PS=55 \
	    RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=7_eco run
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

$(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.sdc $(ECO_DIR)/6_final.spef: $(ECO_DIR)/6_final.gds

.PHONY: cts grt route final eco


# ------------------------------------------------------------------------------
# Functional ECO 1 on the released layout
# ------------------------------------------------------------------------------

# The patched copy of the sources, resynthesized with the base settings, is
# what sign-off proves the ECO's layout against. The gate patch of eco/eco1
# is synthesized alike and joined to the released layout by flow/eco1.tcl.
ECO1_SRC       := build/eco1/src
ECO1_PATCHES   := eco/eco1/rtl.patch eco/eco1/model.patch eco/eco1/tb.patch
ECO1_DIR       := $(WORK_DIR)/results/asap7/rex_engine/eco1
ECO1_PATCH_DIR := build/eco1/patch
ECO1_PATCH_V   := $(ECO1_PATCH_DIR)/results/asap7/rex_eco1_patch/base/1_2_yosys.v
ECO1_SOURCES   := $(shell git ls-files rtl tb model tests doc design.json 2>/dev/null)

$(eval $(call content_stamp,eco1-src,$(ECO1_PATCHES) $(ECO1_SOURCES) scripts/design_copy.py))

.PHONY: eco1-src eco1-synth eco1 eco1-images
eco1-src: $(ECO1_SRC)/design.json

$(ECO1_SRC)/design.json: $(STAMP_DIR)/eco1-src
	@rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)
	@tar -cf - $(ECO1_SOURCES) | tar -xf - -C $(ECO1_SRC)
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SRC) < $$patch || exit 1; done
	python3 scripts/design_copy.py $(ECO1_SRC)/design.json $(ECO1_SRC)

# The patch changes no file list, so the copy's sources are the base's.
ECO1_VERILOG := $(addprefix $(ECO1_SRC)/,$(VERILOG_FILES))

ECO1_SYNTH_INPUTS = $(ECO1_SRC)/design.json $(ECO1_VERILOG) $(SETUP_DIR)/platform.mk $(FLOW_CONFIG) \
    $(BLOCK_DIR)/synth.mk $(wildcard constraints/*.sdc) \
    $(call ORFS_SCRIPTS,synth.tcl synth_canonicalize.tcl synth_preamble.tcl synth_odb.tcl)

$(eval $(call content_stamp,eco1-synth,$(ECO1_SYNTH_INPUTS)))

eco1-synth: $(ECO1_DIR)/1_2_yosys.v

$(ECO1_VERILOG): $(ECO1_SRC)/design.json

$(ECO1_DIR)/1_2_yosys.v: $(STAMP_DIR)/eco1-synth
	$(ORFS) FLOW_VARIANT=eco1 VERILOG_FILES="$(ECO1_VERILOG)" do-yosys-canonicalize do-yosys

$(eval $(call content_stamp,eco1-patch,eco/eco1/rex_eco1_patch.sv $(SETUP_DIR)/platform.mk $(FLOW_CONFIG)))

$(ECO1_PATCH_V): $(STAMP_DIR)/eco1-patch
	$(ORFS) WORK_HOME=$(ECO1_PATCH_DIR) DESIGN_NAME=rex_eco1_patch VERILOG_FILES=eco/eco1/rex_eco1_patch.sv \
	    do-yosys-canonicalize do-yosys

ECO1_INPUTS = $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.sdc $(ECO_DIR)/6_final.spef $(RESULTS_DIR)/scan_chains.txt \
    $(ECO1_DIR)/1_2_yosys.v $(ECO1_PATCH_V) $(FLOW_CONFIG) flow/eco1.tcl flow/scan_twins.tcl flow/kit_cuts.tcl \
    flow/final_layers.tcl flow/final_timing.tcl \
    flow/route_global.tcl $(call ORFS_SCRIPTS,final_report.tcl)

$(eval $(call content_stamp,eco1,$(ECO1_INPUTS)))

eco1: $(ECO1_DIR)/6_final.gds

$(ECO1_DIR)/6_final.gds: $(STAMP_DIR)/eco1
	$(ORFS) FLOW_VARIANT=eco1 ECO_INPUT=../eco/6_final SETUP_SLACK_MARGIN=10 HOLD_SLACK_MARGIN=5 ECO1_CLOCK_SLEW_PS=40 \
	    ECO1_PATCH_NETLIST=$(ECO1_PATCH_V) ECO1_SYNTH_NETLIST=$(ECO1_DIR)/1_2_yosys.v \
	    ECO1_CHAINS_IN=$(RESULTS_DIR)/scan_chains.txt RUN_SCRIPT=flow/eco1.tcl RUN_LOG_NAME_STEM=7_eco1 run
	$(ORFS) FLOW_VARIANT=eco1 do-6_report do-gds

$(ECO1_DIR)/6_final.odb $(ECO1_DIR)/6_final.sdc $(ECO1_DIR)/6_final.spef $(ECO1_DIR)/scan_chains.txt \
    $(ECO1_DIR)/eco1_cells.txt: $(ECO1_DIR)/6_final.gds

# ------------------------------------------------------------------------------
# Metal-only ECO 2 on ECO 1's layout
# ------------------------------------------------------------------------------

# eco/eco2/plan.txt, the scan runs that ECO 2 moves, is generated from ECO 1's
# layout by make eco2-plan and committed. flow/eco2.tcl rewires the plan's
# hops and the reset's loads, and routes the touched nets alone.
ECO2_DIR   := $(WORK_DIR)/results/asap7/rex_engine/eco2
ECO2_PLAN  := eco/eco2/plan.txt
ECO2_TABLE := $(ECO1_DIR)/scan_table.tsv

.PHONY: eco2-plan eco2 eco2-images
eco2-plan: $(ECO1_DIR)/6_final.gds
	$(ORFS) FLOW_VARIANT=eco1 CHAINS_OUT=$(abspath $(ECO2_TABLE)) RUN_SCRIPT=scripts/eco2_chains.tcl \
	    RUN_LOG_NAME_STEM=8_eco2_chains run
	python3 scripts/eco2_plan.py candidates $(ECO2_TABLE) $(ECO1_DIR)/scan_hops.txt
	$(ORFS) FLOW_VARIANT=eco1 HOPS_IN=$(abspath $(ECO1_DIR))/scan_hops.txt WHATIF_OUT=$(abspath $(ECO1_DIR))/scan_whatif.tsv \
	    RUN_SCRIPT=scripts/eco2_whatif.tcl RUN_LOG_NAME_STEM=8_eco2_whatif run
	python3 scripts/eco2_plan.py plan $(ECO2_TABLE) $(ECO1_DIR)/scan_whatif.tsv $(ECO2_PLAN)

ECO2_INPUTS = $(ECO1_DIR)/6_final.odb $(ECO1_DIR)/6_final.sdc $(ECO1_DIR)/6_final.spef $(ECO1_DIR)/scan_chains.txt \
    $(ECO2_PLAN) $(FLOW_CONFIG) flow/eco2.tcl flow/kit_cuts.tcl flow/final_layers.tcl flow/final_timing.tcl \
    flow/route_global.tcl $(call ORFS_SCRIPTS,final_report.tcl)

$(eval $(call content_stamp,eco2,$(ECO2_INPUTS)))

eco2: $(ECO2_DIR)/6_final.gds

$(ECO2_DIR)/6_final.gds: $(STAMP_DIR)/eco2 $(ECO1_DIR)/eco1_cells.txt
	$(ORFS) FLOW_VARIANT=eco2 ECO_INPUT=../eco1/6_final ECO2_PLAN=$(abspath $(ECO2_PLAN)) ECO2_NETS=26 \
	    ECO2_RESET_NET=net10092 ECO2_MIN_HOLD_PS=10 \
	    ECO2_CHAINS_IN=$(abspath $(ECO1_DIR))/scan_chains.txt RUN_SCRIPT=flow/eco2.tcl RUN_LOG_NAME_STEM=7_eco2 run
	cp $(ECO1_DIR)/eco1_cells.txt $(ECO2_DIR)/eco1_cells.txt
	$(ORFS) FLOW_VARIANT=eco2 do-6_report do-gds

$(ECO2_DIR)/6_final.odb $(ECO2_DIR)/6_final.spef $(ECO2_DIR)/scan_chains.txt: $(ECO2_DIR)/6_final.gds

# ------------------------------------------------------------------------------
# ECO 3 on ECO 2's layout: the bus reset taken on the first high edge
# ------------------------------------------------------------------------------

# ECO 3's copy holds ECO 1's patches and its own, constraints included, and is
# resynthesized with the base settings.
ECO3_SRC      := build/eco3/src
ECO3_PATCHES  := $(ECO1_PATCHES) eco/eco3/rtl.patch eco/eco3/constraints.patch eco/eco3/tb.patch
ECO3_DIR      := $(WORK_DIR)/results/asap7/rex_engine/eco3
ECO3_SOURCES  := $(shell git ls-files rtl tb model tests doc design.json constraints 2>/dev/null)
ECO3_VERILOG  := $(addprefix $(ECO3_SRC)/,$(VERILOG_FILES))
ECO3_SDC      := $(ECO3_SRC)/constraints/rex_engine.sdc

$(eval $(call content_stamp,eco3-src,$(ECO3_PATCHES) $(ECO3_SOURCES) scripts/design_copy.py))

.PHONY: eco3-src eco3-synth eco3-bench
eco3-src: $(ECO3_SRC)/design.json

$(ECO3_SRC)/design.json: $(STAMP_DIR)/eco3-src
	@rm -rf $(ECO3_SRC)
	@mkdir -p $(ECO3_SRC)
	@tar -cf - $(ECO3_SOURCES) | tar -xf - -C $(ECO3_SRC)
	for patch in $(ECO3_PATCHES); do patch -s -p1 -d $(ECO3_SRC) < $$patch || exit 1; done
	python3 scripts/design_copy.py $(ECO3_SRC)/design.json $(ECO3_SRC)

$(ECO3_VERILOG) $(ECO3_SDC): $(ECO3_SRC)/design.json

ECO3_SYNTH_INPUTS = $(ECO3_SRC)/design.json $(ECO3_VERILOG) $(SETUP_DIR)/platform.mk $(FLOW_CONFIG) \
    $(BLOCK_DIR)/synth.mk $(wildcard constraints/*.sdc) \
    $(call ORFS_SCRIPTS,synth.tcl synth_canonicalize.tcl synth_preamble.tcl synth_odb.tcl)

$(eval $(call content_stamp,eco3-synth,$(ECO3_SYNTH_INPUTS)))

eco3-synth: $(ECO3_DIR)/1_2_yosys.v

$(ECO3_DIR)/1_2_yosys.v: $(STAMP_DIR)/eco3-synth
	$(ORFS) FLOW_VARIANT=eco3 VERILOG_FILES="$(ECO3_VERILOG)" do-yosys-canonicalize do-yosys

# flow/eco3.tcl ties the slave's reset term off the synchronizer and routes
# the touched nets alone.
ECO3_INPUTS = $(ECO2_DIR)/6_final.odb $(ECO2_DIR)/6_final.spef $(ECO2_DIR)/scan_chains.txt $(ECO3_SDC) \
    $(FLOW_CONFIG) flow/eco3.tcl flow/kit_cuts.tcl flow/final_layers.tcl flow/final_timing.tcl \
    flow/route_global.tcl scripts/def_nets_diff.py $(call ORFS_SCRIPTS,final_report.tcl)

$(eval $(call content_stamp,eco3,$(ECO3_INPUTS)))

.PHONY: eco3
eco3: $(ECO3_DIR)/6_final.gds

$(ECO3_DIR)/6_final.gds: $(STAMP_DIR)/eco3 $(ECO2_DIR)/6_final.gds
	$(ORFS) FLOW_VARIANT=eco3 ECO_INPUT=../eco2/6_final REX_SDC_FILE=$(abspath $(ECO3_SDC)) ECO3_NETS=5 \
	    ECO3_MIN_SLACK_PS=10 ECO3_CHAINS_IN=$(abspath $(ECO2_DIR))/scan_chains.txt \
	    RUN_SCRIPT=flow/eco3.tcl RUN_LOG_NAME_STEM=7_eco3 run
	cp $(ECO2_DIR)/eco1_cells.txt $(ECO3_DIR)/eco1_cells.txt
	$(ORFS) FLOW_VARIANT=eco3 REX_SDC_FILE=$(abspath $(ECO3_SDC)) do-6_report do-gds

$(ECO3_DIR)/6_final.odb $(ECO3_DIR)/6_final.spef $(ECO3_DIR)/scan_chains.txt: $(ECO3_DIR)/6_final.gds

# The copy's sign-off bench runs on its RTL
ECO3_BENCH_DIR := build/eco3/bench
ECO3_RUNS       = $(shell python3 -c 'import json; \
    print(" ".join(arg.split("=", 1)[1] for arg in json.load(open("$(ECO3_SRC)/design.json"))["bench"]["plusargs"]))' 2>/dev/null)

$(ECO3_BENCH_DIR)/Vtb: $(ECO3_SRC)/design.json scripts/sim_models.sh
	bash scripts/sim_models.sh
	mkdir -p $(ECO3_BENCH_DIR)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module rex_engine_tb \
	    -Mdir $(ECO3_BENCH_DIR) build/sim_models/*.v $(ECO3_VERILOG) $(ECO3_SRC)/tb/rex_engine_tb.sv -o Vtb \
	    > $(ECO3_BENCH_DIR).log 2>&1

eco3-bench: $(ECO3_BENCH_DIR)/Vtb
	@status=0; \
	for run in $(ECO3_RUNS); do \
	    $(ECO3_BENCH_DIR)/Vtb +test=$$run +period_ns=$(BENCH_PERIOD) > $(ECO3_BENCH_DIR)/$$run.log 2>&1; \
	    result=$$(grep -E '^BENCH (PASS|FAIL)' $(ECO3_BENCH_DIR)/$$run.log | tail -n 1 | grep -c '^BENCH PASS'); \
	    grep -q '^BENCH FAIL' $(ECO3_BENCH_DIR)/$$run.log && result=0; \
	    printf '%-14s %s\n' $$run $$( [ $$result = 1 ] && echo PASS || echo FAIL ); \
	    [ $$result = 1 ] || status=1; \
	done; exit $$status

# ECO 3's bench on ECO 1's RTL, which has fault F20. The runs that hold the
# checks of the first hclk cycle after hresetn rises must each fail on an
# access that the RTL answers OKAY with no wait state. F20_RTL_SRC picks
# another patched copy, on which the target must then fail (for example
# F20_RTL_SRC=build/eco3/src).
F20_RTL_SRC   ?= $(ECO1_SRC)
F20_BENCH_DIR := build/eco3/f20_$(notdir $(patsubst %/src,%,$(F20_RTL_SRC)))
F20_RUNS      := reset_hclk reset_core
F20_SYMPTOM   := in the first hclk cycle after hresetn rose answered OKAY with no wait state

.PHONY: eco3-f20
$(F20_BENCH_DIR)/Vtb: $(F20_RTL_SRC)/design.json $(ECO3_SRC)/design.json scripts/sim_models.sh
	bash scripts/sim_models.sh
	mkdir -p $(F20_BENCH_DIR)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module rex_engine_tb \
	    -Mdir $(F20_BENCH_DIR) build/sim_models/*.v $(addprefix $(F20_RTL_SRC)/,$(VERILOG_FILES)) \
	    $(ECO3_SRC)/tb/rex_engine_tb.sv -o Vtb > $(F20_BENCH_DIR).log 2>&1

eco3-f20: $(F20_BENCH_DIR)/Vtb
	@status=0; \
	for run in $(F20_RUNS); do \
	    $(F20_BENCH_DIR)/Vtb +test=$$run +period_ns=$(BENCH_PERIOD) > $(F20_BENCH_DIR)/$$run.log 2>&1; \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(F20_BENCH_DIR)/$$run.log | head -n 1); \
	    if echo "$$verdict" | grep -q '^BENCH FAIL .*$(F20_SYMPTOM)'; then \
	        printf '%-14s fails with F20: %s\n' $$run "$$verdict"; \
	    else \
	        printf '%-14s no F20 failure: %s\n' $$run "$${verdict:-no verdict}"; \
	        status=1; \
	    fi; \
	done; exit $$status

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

# The views of release 1.4 (ECO 3); HANDOFF_VARIANT=eco2 with a HANDOFF_DIR
# of its own writes those of release 1.3 for a comparison.
HANDOFF_VARIANT ?= eco3
HANDOFF_DIR     ?= build/handoff
HANDOFF_CORNERS := slow fast typical
HANDOFF_MODES   := func shift
HANDOFF_SOURCE  := $(WORK_DIR)/results/asap7/rex_engine/$(HANDOFF_VARIANT)
HANDOFF_SDC     := $(abspath $(if $(filter eco3,$(HANDOFF_VARIANT)),$(ECO3_SDC),constraints/rex_engine.sdc))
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
handoff: $(HANDOFF_SOURCE)/6_final.gds $(ECO3_SRC)/design.json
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

# job_ready's clock-to-output at SS, which follows the core reset term,
# against release 1.1's Liberty view
RESET_TERM_REFERENCE_PS := 556.6
.PHONY: reset-term
reset-term:
	python3 scripts/reset_term_check.py $(WORK_DIR)/reports/asap7/rex_engine/$(HANDOFF_VARIANT)/8_handoff_ports_ss.rpt \
	    $(RESET_TERM_REFERENCE_PS) 2.0

# The new LEF's pins and size against an earlier release's LEF
.PHONY: handoff-compare
handoff-compare:
	@test -n "$(REFERENCE_LEF)" || { echo "FAIL handoff-compare: set REFERENCE_LEF"; exit 1; }
	python3 scripts/lef_pins_compare.py $(REFERENCE_LEF) $(HANDOFF_DIR)/rex_engine.lef

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Sign-off of the released layout, of ECO 1 and of ECO 2, and the own checks
# on ECO 2's layout
.PHONY: signoff
# ECO 3's reset term: the AOI21's and the AO21's outputs, which flow/eco3.tcl
# finds on sync_n's QN and ties off it
ECO3_RESET_NETS := ECO3_RESET_LOW=_025931_ ECO3_RESET_HIGH=_062160_

signoff: $(ECO_DIR)/6_final.gds $(ECO1_DIR)/6_final.gds $(ECO2_DIR)/6_final.gds $(ECO3_DIR)/6_final.gds $(ECO3_DIR)/1_2_yosys.v
	NUM_CORES=$(NUM_CORES) $(ECO3_RESET_NETS) bash scripts/signoff.sh $(ECO3_DIR)

# Each own layout check once on a faulty copy of ECO 2's layout
.PHONY: own-checks-bad
own-checks-bad: $(ECO3_DIR)/6_final.gds $(ECO3_DIR)/1_2_yosys.v
	NUM_CORES=$(NUM_CORES) $(ECO3_RESET_NETS) bash scripts/own_checks_bad.sh $(ECO3_DIR)

# The correlation record's split of the wire-delay error (doc/correlation.rst),
# on ECO 2's layout and the rows that the own check wire_correlation wrote
SPLIT_DIR := build/correlation
.PHONY: correlation-split
correlation-split: $(ECO2_DIR)/6_final.gds
	@test -s $(OWN_CHECKS_DIR)/wire_correlation.csv || \
	    { echo "FAIL correlation-split: no $(OWN_CHECKS_DIR)/wire_correlation.csv (run make signoff)"; exit 1; }
	mkdir -p $(SPLIT_DIR)
	REX_MODE=func ODB=$(ECO2_DIR)/6_final.odb ROWS_CSV=$(OWN_CHECKS_DIR)/wire_correlation.csv \
	    OUT=$(SPLIT_DIR)/geometry.txt ESTIMATE_SPEF=$(SPLIT_DIR)/estimate.spef SDC=constraints/rex_engine.sdc \
	    RC_TCL=$(SETUP_DIR)/layer_rc.tcl PLATFORM_DIR=$(PLATFORM_DIR) \
	    timeout 1800 openroad -no_init -no_splash -threads 2 -exit scripts/correlation_split.tcl \
	    > $(SPLIT_DIR)/correlation_split_tcl.log 2>&1 || { tail -n 5 $(SPLIT_DIR)/correlation_split_tcl.log; exit 1; }
	cp $(OWN_CHECKS_DIR)/wire_correlation.csv $(SPLIT_DIR)/rows.csv
	python3 scripts/correlation_split.py $(SPLIT_DIR)/geometry.txt $(SPLIT_DIR)/rows.csv \
	    $(SPLIT_DIR)/estimate.spef $(ECO2_DIR)/6_final.spef $(SETUP_DIR)/layer_rc.tcl \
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

# Runs of ECO 1's copy of the bench outside the sign-off's twelve. The copy is
# built with REX_COUNT_PRESET, whose deposit into the RTL counters lets
# +test=err_count take ERR_COUNT across 2^32; the sign-off builds leave it out,
# because their bench may not reach into the design. +test=hclk_first_cycle
# puts a read in the first hclk cycle after hresetn rises, which the RTL
# answers from its old read data, so eco1-hclk-first fails.
ECO1_BENCH_DIR := build/eco1/bench

.PHONY: eco1-count-wrap eco1-hclk-first

$(ECO1_BENCH_DIR)/Vtb: $(ECO1_SRC)/design.json scripts/sim_models.sh
	bash scripts/sim_models.sh
	mkdir -p $(ECO1_BENCH_DIR)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DREX_COUNT_PRESET --top-module rex_engine_tb \
	    -Mdir $(ECO1_BENCH_DIR) build/sim_models/*.v $(ECO1_VERILOG) $(ECO1_SRC)/tb/rex_engine_tb.sv -o Vtb \
	    > $(ECO1_BENCH_DIR).log 2>&1

eco1-count-wrap: $(ECO1_BENCH_DIR)/Vtb
	@$(ECO1_BENCH_DIR)/Vtb +test=err_count +period_ns=$(BENCH_PERIOD) > $(ECO1_BENCH_DIR)/err_count.log 2>&1; \
	grep -E '^(ERR_COUNT wrap|BENCH)' $(ECO1_BENCH_DIR)/err_count.log; \
	grep -q '^ERR_COUNT wrap: preset' $(ECO1_BENCH_DIR)/err_count.log && \
	    ! grep -q '^BENCH FAIL' $(ECO1_BENCH_DIR)/err_count.log && \
	    grep -E '^BENCH (PASS|FAIL)' $(ECO1_BENCH_DIR)/err_count.log | tail -n 1 | grep -q '^BENCH PASS'

eco1-hclk-first: $(ECO1_BENCH_DIR)/Vtb
	@$(ECO1_BENCH_DIR)/Vtb +test=hclk_first_cycle +period_ns=$(BENCH_PERIOD) > $(ECO1_BENCH_DIR)/hclk_first_cycle.log 2>&1; \
	grep -E '^(ERR_COUNT|BENCH)' $(ECO1_BENCH_DIR)/hclk_first_cycle.log; \
	! grep -q '^BENCH FAIL' $(ECO1_BENCH_DIR)/hclk_first_cycle.log && \
	    grep -E '^BENCH (PASS|FAIL)' $(ECO1_BENCH_DIR)/hclk_first_cycle.log | tail -n 1 | grep -q '^BENCH PASS'

# The stuck tbl_read of rex_cfg changes no output: an induction over rex_cfg
# and its mutant, and one over the AHB slave and rex_cfg, on ECO 1's copy
.PHONY: proof-tbl-read
proof-tbl-read: $(ECO1_SRC)/design.json
	bash scripts/proof_tbl_read.sh $(ECO1_SRC)/rtl build/proofs/tbl_read

# Intake's pack_class reloaded while no beat is looked up changes no output:
# the class map against a map with a write enable, the mutant against
# rex_intake with the reload beside it, and an induction over intake and
# rex_cfg. One fact of rex_result is assumed (scripts/proof_pack_class.sh).
.PHONY: proof-pack-class
proof-pack-class: $(ECO3_SRC)/design.json
	bash scripts/proof_pack_class.sh $(ECO3_SRC)/rtl build/proofs/pack_class

# Lane 0's turn in its own cycle changes no output: the mutant against
# rex_lane outside that case, and an induction that the case never arises,
# given the facts of dispatch and intake that the proof lists
.PHONY: proof-lane-turn
proof-lane-turn: $(ECO3_SRC)/design.json
	bash scripts/proof_lane_turn.sh $(ECO3_SRC)/rtl build/proofs/lane_turn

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

# ECO 1's layout with its new cells in black, and the region beside rex_cfg
# where most of them stand
ECO1_REGION := 22 38 82 84
eco1-images: $(ECO1_DIR)/6_final.gds
	ODB=$(ECO1_DIR)/6_final.odb BOXES=$(ECO1_DIR)/layout_boxes.txt NEW_CELLS=$(ECO1_DIR)/eco1_cells.txt \
	    openroad -no_init -no_splash -exit scripts/layout_boxes.tcl
	$(PYTHON_EXE) scripts/layout_image.py $(ECO1_DIR)/layout_boxes.txt $(ECO1_DIR)/layout.png
	$(PYTHON_EXE) scripts/layout_image.py $(ECO1_DIR)/layout_boxes.txt runs/eco1_region.png $(ECO1_REGION)

# The README picture from ECO 2's layout, ECO 1's cells in black and the nets
# that ECO 2 rewired in magenta, and the region of the reset and scan moves
# beside rex_cfg
ECO2_REGION := 22 38 82 84
eco2-images: $(ECO2_DIR)/6_final.gds
	ODB=$(ECO2_DIR)/6_final.odb BOXES=$(ECO2_DIR)/layout_boxes.txt NEW_CELLS=$(ECO2_DIR)/eco1_cells.txt \
	    NETS=$(ECO2_DIR)/7_eco2_changed.txt openroad -no_init -no_splash -exit scripts/layout_boxes.tcl
	$(PYTHON_EXE) scripts/layout_image.py $(ECO2_DIR)/layout_boxes.txt runs/layout.png
	$(PYTHON_EXE) scripts/layout_image.py $(ECO2_DIR)/layout_boxes.txt runs/eco2_region.png $(ECO2_REGION)

# The README picture from ECO 3's layout, with the four nets that ECO 3
# rewired in magenta, and the region of the slave's reset term at the south
# edge
ECO3_REGION := 14 0 50 24
.PHONY: eco3-images
eco3-images: $(ECO3_DIR)/6_final.gds
	ODB=$(ECO3_DIR)/6_final.odb BOXES=$(ECO3_DIR)/layout_boxes.txt NEW_CELLS=$(ECO3_DIR)/eco1_cells.txt \
	    NETS=$(ECO3_DIR)/7_eco3_changed.txt openroad -no_init -no_splash -exit scripts/layout_boxes.tcl
	$(PYTHON_EXE) scripts/layout_image.py $(ECO3_DIR)/layout_boxes.txt runs/layout.png
	$(PYTHON_EXE) scripts/layout_image.py $(ECO3_DIR)/layout_boxes.txt runs/eco3_region.png $(ECO3_REGION)

# Bank net lengths and the worst paths through the banks
bank-paths: $(LAYOUT_DB)
	ODB=$(LAYOUT_DB) SDC=constraints/rex_engine.sdc REX_MODE=func PLATFORM_DIR=$(PLATFORM_DIR) \
	RC_TCL=$(SETUP_DIR)/layer_rc.tcl openroad -no_init -no_splash -threads 2 -exit scripts/bank_paths.tcl \
	    | tee $(REPORTS_DIR)/bank_paths.log

# No reset pin reaches an output between clock edges in mission mode
reset-paths: $(PLACED_DB)
	ODB=$(PLACED_DB) SDC=constraints/rex_engine.sdc REX_MODE=func PLATFORM_DIR=$(PLATFORM_DIR) \
	    openroad -no_init -no_splash -exit scripts/reset_paths.tcl

# ==============================================================================
# baseline.mk : ASAP7 flow settings and hooks shared by every block
# ==============================================================================
#
# Included by a block's config.mk after its own name, SDC and macro list. The
# block's stage files follow and hold only the block's values.

ifeq ($(strip $(VERILOG_FILES)),)
  $(error VERILOG_FILES is empty: run the flow through the top Makefile)
endif
ifeq ($(wildcard $(SETUP_DIR)/platform.mk),)
  $(error $(SETUP_DIR)/platform.mk is missing: run 'make setup')
endif
include $(SETUP_DIR)/platform.mk

export PLATFORM               = asap7
export FLOW_DIR               = flow

export ADDITIONAL_LEFS        = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS        = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# Synthesis maps at the slow corner; the later stages time slow and fast.
export CORNER                 = WC
export CORNERS                = slow fast
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export SYNTH_ARGS             = -noabc

# The kit's full-adder map gives slow ripple adders at 800 MHz; without it
# Yosys builds its own parallel-prefix adders.
export ADDER_MAP_FILE         :=

# Clock gates come only from the RTL's own wrapper, which instantiates the ICG
# cell; none are inferred.
export CLKGATE_MAP_FILE       :=

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7

export PRE_FLOORPLAN_TCL      = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL     = $(FLOW_DIR)/scan_replace.tcl
export TAPCELL_TCL            = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL                = $(FLOW_DIR)/pdn.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export IO_PLACER_H            = M4
export IO_PLACER_V            = M5
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/place_report.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

export PRE_CTS_TCL            = $(FLOW_DIR)/cts_trunk.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl

# Port budgets follow the built tree, so timing is repaired in POST_CTS_TCL
# once the SDC has been read again.
export SKIP_CTS_REPAIR_TIMING = 1

# The stock metrics report takes minutes a stage; the hooks write their own
# slack reports instead.
export SKIP_REPORT_METRICS    = 1

# BUFx4 adds about 30 ps at the slow corner.
export CTS_DELAY_CELL         = BUFx4_ASAP7_75t_L
export CTS_DELAY_STEP         = 30
export CTS_BALANCE_ROUNDS     = 6

# Mission mode holds these by case analysis, so no repair before the tree has
# buffered them; post_cts.tcl does, for shift mode.
export CTS_HELD_PORTS         = scan_en test_mode
export CTS_PORT_BUFFER_CELL   = BUFx2_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/route_global.tcl
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/route_report.tcl

export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ------------------------------------------------------------------------------
# Final report
# ------------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL   = $(FLOW_DIR)/final_layers.tcl
export POST_FINAL_REPORT_TCL  = $(FLOW_DIR)/final_timing.tcl

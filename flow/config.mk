# ==============================================================================
# config.mk : OpenROAD-flow-scripts settings for rex_engine
# ==============================================================================
#
# Read by the ORFS Makefile through the top Makefile, from the project's root,
# which also passes VERILOG_FILES, SETUP_DIR and each stage's margins.

export DESIGN_NAME      = rex_engine
export PLATFORM         = asap7

ifeq ($(strip $(VERILOG_FILES)),)
  $(error VERILOG_FILES is empty: run the flow through the top Makefile)
endif
ifeq ($(wildcard $(SETUP_DIR)/platform.mk),)
  $(error $(SETUP_DIR)/platform.mk is missing: run 'make setup')
endif
include $(SETUP_DIR)/platform.mk

export FLOW_DIR         = flow
# The flow times mission mode; sign-off reads the same file in each mode.
export SDC_FILE         = constraints/rex_engine.sdc
export REX_SDC_FILE     = $(SDC_FILE)
export REX_MODE         = func

# ------------------------------------------------------------------------------
# SRAM macros
# ------------------------------------------------------------------------------

MACRO_NAMES             = fakeram_256x128 fakeram_256x64 fakeram7_256x32

export ADDITIONAL_LEFS  = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS  = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# Synthesis maps at the slow corner; the later stages time slow and fast.
export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

include $(FLOW_DIR)/synth.mk $(FLOW_DIR)/floorplan.mk $(FLOW_DIR)/place.mk
include $(FLOW_DIR)/cts.mk $(FLOW_DIR)/route.mk $(FLOW_DIR)/final.mk

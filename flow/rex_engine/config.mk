# ==============================================================================
# config.mk : OpenROAD-flow-scripts settings for rex_engine
# ==============================================================================
#
# Read by the ORFS Makefile through the top Makefile, from the project's root,
# which also passes VERILOG_FILES, SETUP_DIR and each stage's margins.

export DESIGN_NAME      = rex_engine
export BLOCK_DIR        = flow/rex_engine

# The flow times mission mode; sign-off reads the same file in each mode.
export SDC_FILE         = constraints/rex_engine.sdc
export REX_SDC_FILE     = $(SDC_FILE)
export REX_MODE         = func

MACRO_NAMES             = fakeram_256x128 fakeram_256x64 fakeram7_256x32

include flow/baseline.mk
include $(BLOCK_DIR)/synth.mk $(BLOCK_DIR)/floorplan.mk $(BLOCK_DIR)/place.mk
include $(BLOCK_DIR)/cts.mk $(BLOCK_DIR)/route.mk

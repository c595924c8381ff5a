# ============================================================================
# config.mk : ORFS synthesis settings for bfe_top
# ============================================================================

export DESIGN_NAME     = bfe_top
export DESIGN_NICKNAME = bfe_top
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
# The tile's sources are read for its ports only. It is a hardened block.
export VERILOG_FILES    = $(sort $(wildcard rtl/top/*.v)) $(sort $(wildcard rtl/lib/*.v)) $(sort $(wildcard rtl/tile/*.v))
export SYNTH_BLACKBOXES = bfe_tile
export SYNTH_CANONICALIZE_TCL = flow/bfe_top/canonicalize.tcl
# The slang front end reads the RTL's immediate assertions and drops them.
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE         = constraints/bfe_top.flow.sdc

# The period is given here because ORFS reads it from the SDC by pattern.
export ABC_CLOCK_PERIOD_IN_PS = 1000

# ----------------------------------------------------------------------------
# Library and macros
# ----------------------------------------------------------------------------
export CORNER       = WC
export ASAP7_USE_VT = LVT

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_HIERARCHICAL = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 1

# ============================================================================
# config.mk : ORFS synthesis settings for bfe_tile
# ============================================================================

export DESIGN_NAME     = bfe_tile
export DESIGN_NICKNAME = bfe_tile
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
export VERILOG_FILES = $(sort $(wildcard rtl/tile/*.v)) $(sort $(wildcard rtl/lib/*.v))
# The slang front end reads the RTL's immediate assertions and drops them.
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE      = constraints/bfe_tile.flow.sdc

# The period is given here because ORFS reads it from the SDC by pattern.
export ABC_CLOCK_PERIOD_IN_PS = 1000

# ----------------------------------------------------------------------------
# Library
# ----------------------------------------------------------------------------
export CORNER       = WC
export ASAP7_USE_VT = LVT

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Modules are kept whole, so that every cell carries its module's path and
# the register file's share can be counted.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The stock adder map (FAx1, HAxp5) is slow at this size. Yosys builds the
# adders and ABC maps them for delay instead.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 1

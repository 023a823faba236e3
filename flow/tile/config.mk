export DESIGN_NAME = tca_tile
export DESIGN_NICKNAME = tca_tile
export PLATFORM = asap7

export VERILOG_FILES = $(TILE_VERILOG_FILES)
export SDC_FILE = $(TILE_ROOT)/constraints/tca_tile_func.sdc

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The stock full and half adder map gave slow carry chains on the count and pointer logic, so adders go through ABC.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Arrays go to flip-flops before synth reshapes them, so that their flip-flops keep the RTL's indices in their names.
export SYNTH_CANONICALIZE_TCL = $(TILE_ROOT)/flow/tile/synth_memories.tcl

# LVT comes first, so flops and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT

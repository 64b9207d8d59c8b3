# rfu_eval: rotation evaluator, one copy in the top

export DESIGN_NAME = rfu_eval
export PLATFORM = asap7

# Synthesis
export VERILOG_FILES = $(sort $(abspath rtl/rfu_pkg.sv \
  $(wildcard rtl/rfu_eval*.sv) rtl/rfu_area.sv))
export SDC_FILE = $(abspath flow/constraints/rfu_eval.func.sdc)
export SHIFT_SDC_FILE = $(abspath flow/constraints/rfu_eval.shift.sdc)
export MACROS =
include flow/common/synth.mk

# Floorplan, outline in flow/rfu_eval/floorplan.tcl
export UTILIZATION_TARGET = 52
export MACRO_HALO = 0

# Scan
export SCAN_CHAINS = 4

# Placement. A free site beside each cell and half of M2 kept out of global
# routing leave the router room at the cell pins.
export PLACE_DENSITY = 0.65
export CELL_PAD_SITES = 1
export M2_ADJUSTMENT = 0.5

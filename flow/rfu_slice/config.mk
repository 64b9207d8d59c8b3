# rfu_slice: node store, four copies in the top

export DESIGN_NAME = rfu_slice
export PLATFORM = asap7

# Synthesis
export VERILOG_FILES = $(sort $(abspath rtl/rfu_pkg.sv \
  $(wildcard rtl/rfu_slice*.sv) rtl/rfu_area.sv $(wildcard rtl/rfu_sram_*.sv)))
export SDC_FILE = $(abspath flow/constraints/rfu_slice.func.sdc)
export SHIFT_SDC_FILE = $(abspath flow/constraints/rfu_slice.shift.sdc)
export MACROS = fakeram_256x128 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
include flow/common/synth.mk

# Floorplan, outline in flow/rfu_slice/floorplan.tcl
export UTILIZATION_TARGET = 46
export MACRO_HALO = 2.16

# Scan
export SCAN_CHAINS = 2

# Placement
export PLACE_DENSITY = 0.60

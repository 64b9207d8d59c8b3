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

# Clock tree. With the tree builder's own clusters, leaves of 15 flops
# spread over 46 um and sign-off read 70 ps of clock slew at TT against 60
# on 11 pins at cd20564.
export CTS_CLUSTER_DIAMETER = 20

# Placement
export PLACE_DENSITY = 0.65

# Pin access. After the first two passes of detailed routing at 7e33b0c,
# 69% of the markers on M1 and M2 lay over AO221x1 cells, which are 5% of
# the cells, and AO222x2, OA33x2, AO33x2 and OA222x2 drew 3 to 7 times
# their share. Their five and six input pins sit on every M1 track of the
# cell. Padding each cell by a site and keeping half of M2 out of global
# routing left the markers as they were.
export PIN_ACCESS_DONT_USE = AO221x1 AO221x2 AO222x2 OA33x2 AO33x2 OA222x2

# Routed repair of slew and hold only. With setup repair as well, it changed
# 1,726 cells and routed 3,983 nets again at 806ae30, and the extracted WNS
# went from -258.9 to -476.0 ps on the new wires' detours.
export ECO_SETUP_REPAIR = 0

# Global route weighs wire resistance, and no net is routed again after the
# repairs. A route of every net after them laid new detours on lane inputs
# that the repair had left with slack to spare (-252.9 ps at 39339cc, with
# resistance-aware routing), while the resistance-aware incremental route
# keeps the repaired nets as they were (-20.6 ps against -20.3 at the end
# of setup repair).
export GRT_RESISTANCE_AWARE = 1
export GRT_FINAL_REROUTE = 0

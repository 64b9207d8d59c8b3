# Synthesis and routing settings shared by the hardened partitions

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(abspath flow/scripts/synth.tcl)
export SYNTH_REPEATABLE_BUILD = 1
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# An enable group of four flops is the first one where an ICGx1 is smaller
# than the enable multiplexers it replaces.
export CLOCK_GATE_MIN_FLOPS = 4

# Test enable of the clock gates. scan_en opens them for shift only, because
# the unit must still run treelets with test_mode at 1 (reset synchronizers
# bypassed), and a gate held open there reloads its flops every cycle.
export ICG_TEST_ENABLE = scan_en

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4
export SUPPLY_PIN_LAYER = M6

export NUM_CORES = 4

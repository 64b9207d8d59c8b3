# The project's own sign-off checks, included by the top-level Makefile:
# scan shift through every chain, control outputs after reset from an
# unknown state, flat timing of the hierarchy, and the targets that the
# sign-off command does not measure. They read the databases of STAGE
# (build/LEVEL/STAGE.odb), final once the levels are routed.

STAGE ?= final
CHECKS := build/checks
CHECK_LEVELS := rfu_slice rfu_eval rfu_top
CHECK_OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
level_netlist = $(CHECKS)/$(1)/$(STAGE).v
TOP_NETLISTS := $(foreach level,rfu_top rfu_slice rfu_eval,$(call level_netlist,$(level)))

# Gate-level netlist of a level's database
$(CHECKS)/%/$(STAGE).v: build/%/$(STAGE).odb flow/scripts/write_netlist.tcl
	mkdir -p $(@D)
	DATABASE=$< NETLIST=$@ $(CHECK_OPENROAD) flow/scripts/write_netlist.tcl > $(@D)/$(STAGE).netlist.log 2>&1

# Scan shift through every chain of a level, the top with its partitions
.PHONY: scan-check $(addprefix scan-check-,$(CHECK_LEVELS)) selftest-scan
scan-check: $(addprefix scan-check-,$(CHECK_LEVELS))

scan-check-rfu_slice: $(call level_netlist,rfu_slice)
scan-check-rfu_eval: $(call level_netlist,rfu_eval)
scan-check-rfu_top: $(TOP_NETLISTS)
$(addprefix scan-check-,$(CHECK_LEVELS)): scan-check-%:
	$(PYTHON) tests/scan/scan_shift.py $* $(CHECKS)/scan/$* $^ | tee $(CHECKS)/scan-$*.txt; \
	  exit $${PIPESTATUS[0]}

# The check must fail on a cut chain, a chain one flop short of its record,
# a chain that ends on a synchronizer's first stage and a flop on no chain.
selftest-scan:
	mkdir -p $(CHECKS)/selftest
	! $(PYTHON) tests/scan/scan_shift.py scan_faults $(CHECKS)/selftest/scan tests/cases/scan_faults.v \
	  --records tests/cases > $(CHECKS)/selftest/scan.txt 2>&1
	grep '^FAIL chain 1: no chain' $(CHECKS)/selftest/scan.txt
	grep '^FAIL chain 2: 2 flops, 3 expected' $(CHECKS)/selftest/scan.txt
	grep '^FAIL chain 3 end: .* first stage' $(CHECKS)/selftest/scan.txt
	grep '^FAIL every scan flop on a chain' $(CHECKS)/selftest/scan.txt
	grep '^PASS chain 0: 3 flops' $(CHECKS)/selftest/scan.txt

# Control outputs after reset from an unknown state, on the RTL and on the
# levels' netlists. Icarus reads no SystemVerilog structures, so the RTL is
# elaborated by Yosys first, hierarchy and four-state behaviour kept.
.PHONY: reset-sim reset-sim-netlist selftest-reset
RESET := $(CHECKS)/reset

$(RESET)/rfu_top_rtl.v: $(RTL) $(SRAM_MODELS)
	mkdir -p $(@D)
	yosys -q -m slang -l $(RESET)/yosys.log -p "read_verilog -lib $(SRAM_MODELS); \
	  read_slang $(RTL) --top rfu_top --keep-hierarchy; hierarchy -top rfu_top; proc; \
	  chformal -remove; bwmuxmap; bmuxmap; demuxmap; opt_clean; write_verilog -noattr $@"

define reset_run
	iverilog -g2012 -s reset_tb -o $(RESET)/$(1).vvp tests/reset/reset_tb.v $(2) > $(RESET)/$(1).build.log 2>&1 \
	  || { tail $(RESET)/$(1).build.log; exit 1; }
	vvp -n $(RESET)/$(1).vvp | tee $(RESET)/$(1).log
	grep -q '^RESET PASS' $(RESET)/$(1).log
endef

reset-sim: $(RESET)/rfu_top_rtl.v tests/reset/reset_tb.v
	$(call reset_run,rtl,$(RESET)/rfu_top_rtl.v $(SRAM_MODELS))

reset-sim-netlist: $(TOP_NETLISTS) tests/reset/reset_tb.v
	mkdir -p $(RESET)
	$(PYTHON) tests/scan/asap7_cells.py $(RESET)/asap7_cells.v
	$(call reset_run,$(STAGE),$(RESET)/asap7_cells.v $(SRAM_MODELS) $(TOP_NETLISTS))

# The check must fail when the output stage never sees its reset
selftest-reset: $(RESET)/rfu_top_rtl.v tests/reset/reset_tb.v
	$(PYTHON) tests/reset/cut_reset.py $< $(RESET)/output_unreset.v u_output
	iverilog -g2012 -s reset_tb -o $(RESET)/output_unreset.vvp tests/reset/reset_tb.v \
	  $(RESET)/output_unreset.v $(SRAM_MODELS)
	vvp -n $(RESET)/output_unreset.vvp > $(RESET)/output_unreset.log
	grep '^X out_valid' $(RESET)/output_unreset.log
	grep '^RESET FAIL' $(RESET)/output_unreset.log

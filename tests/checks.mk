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
	yosys -q -l $(RESET)/yosys.log -p "read_verilog -lib $(SRAM_MODELS); \
	  read_slang --compat=vcs $(RTL) --top rfu_top --keep-hierarchy; hierarchy -top rfu_top; proc; \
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

# Flat timing of the top through every partition copy, setup and hold in
# each mode at the slow and the fast corner, one sta session each. The
# inputs are sign-off's netlists and parasitics, which sign-off names by
# process corner. In the paths, NAME stands for a level, CORNER for a corner,
# PROCESS for its process corner and MODE for a mode.
.PHONY: flat-timing flat-timing-dry-run selftest-flat-timing
FLAT_LEVELS ?= rfu_top rfu_slice rfu_eval
FLAT_NETLIST ?= build/signoff/NAME/layout/final.v
FLAT_SPEF ?= build/signoff/NAME/parasitics/PROCESS.spef
FLAT_SDC ?= flow/constraints/NAME.MODE.sdc
FLAT_OUT ?= $(CHECKS)/flat
FLAT_RUNS := func-slow func-fast shift-slow shift-fast

define flat_run
	mkdir -p $(FLAT_OUT)/$(1)
	FLAT_MODE=$(word 1,$(subst -, ,$(1))) FLAT_CORNER=$(word 2,$(subst -, ,$(1))) \
	  FLAT_LEVELS='$(FLAT_LEVELS)' FLAT_NETLIST='$(FLAT_NETLIST)' FLAT_SPEF='$(FLAT_SPEF)' \
	  FLAT_SDC='$(FLAT_SDC)' FLAT_OUT=$(FLAT_OUT)/$(1) \
	  sta -no_init -no_splash -threads $(THREADS) -exit flow/scripts/flat_timing.tcl \
	  > $(FLAT_OUT)/$(1)/sta.log 2>&1 || { tail -5 $(FLAT_OUT)/$(1)/sta.log; exit 1; }

endef

flat-timing:
	rm -f $(FLAT_OUT)/summary.txt
	$(foreach run,$(FLAT_RUNS),$(call flat_run,$(run)))
	cat $(foreach run,$(FLAT_RUNS),$(FLAT_OUT)/$(run)/summary.txt) | tee $(FLAT_OUT)/summary.txt
	$(if $(FLAT_SPEF),! grep -v ' met$$' $(FLAT_OUT)/summary.txt,@echo "flat timing: dry run, no verdict")

# The same sessions on the STAGE netlists without parasitics. They show that
# the hierarchy links and the constraints read, and give no verdict.
flat-timing-dry-run: $(TOP_NETLISTS)
	$(MAKE) --no-print-directory flat-timing FLAT_NETLIST='$(CHECKS)/NAME/$(STAGE).v' FLAT_SPEF= \
	  FLAT_OUT=$(CHECKS)/flat-dry-run

# The run must stop when a partition's netlist is missing, so that its copy
# would be timed as an empty box, and when a level's parasitics are missing.
selftest-flat-timing: $(TOP_NETLISTS)
	mkdir -p $(CHECKS)/selftest
	! $(MAKE) --no-print-directory flat-timing FLAT_LEVELS='rfu_top rfu_slice' \
	  FLAT_NETLIST='$(CHECKS)/NAME/$(STAGE).v' FLAT_SPEF= FLAT_RUNS=func-slow \
	  FLAT_OUT=$(CHECKS)/selftest/flat-no-eval
	grep 'u_eval (rfu_eval) has neither a netlist nor a timing view' $(CHECKS)/selftest/flat-no-eval/func-slow/sta.log
	! $(MAKE) --no-print-directory flat-timing FLAT_NETLIST='$(CHECKS)/NAME/$(STAGE).v' \
	  FLAT_SPEF='$(CHECKS)/NAME/missing.CORNER.spef' FLAT_RUNS=func-slow \
	  FLAT_OUT=$(CHECKS)/selftest/flat-no-spef
	grep 'missing.slow.spef' $(CHECKS)/selftest/flat-no-spef/func-slow/sta.log

# Utilization and SLVT share of each partition, and the top's SLVT share,
# channels and aspect ratio
.PHONY: targets $(addprefix targets-,$(CHECK_LEVELS)) selftest-targets
targets: $(addprefix targets-,$(CHECK_LEVELS))

$(addprefix targets-,$(CHECK_LEVELS)): targets-%: build/%/$(STAGE).odb
	mkdir -p $(CHECKS)
	$(CHECK_OPENROAD) -python tests/targets.py $< flow/$*/config.mk | tee $(CHECKS)/targets-$*.txt; \
	  exit $${PIPESTATUS[0]}

# The check must fail on a slice whose RVT cells are all made SLVT and on a
# top whose eastern slices stand 4 um further east
selftest-targets: build/rfu_slice/$(STAGE).odb build/rfu_top/$(STAGE).odb tests/targets_fault.tcl
	mkdir -p $(CHECKS)/selftest
	DATABASE=build/rfu_slice/$(STAGE).odb FAULT=slvt FAULTY=$(CHECKS)/selftest/rfu_slice.odb \
	  $(CHECK_OPENROAD) tests/targets_fault.tcl > $(CHECKS)/selftest/rfu_slice.log 2>&1
	DATABASE=build/rfu_top/$(STAGE).odb FAULT=channel FAULTY=$(CHECKS)/selftest/rfu_top.odb \
	  $(CHECK_OPENROAD) tests/targets_fault.tcl > $(CHECKS)/selftest/rfu_top.log 2>&1
	! $(CHECK_OPENROAD) -python tests/targets.py $(CHECKS)/selftest/rfu_slice.odb flow/rfu_slice/config.mk \
	  > $(CHECKS)/selftest/targets-rfu_slice.txt 2>&1
	grep '^FAIL SLVT share' $(CHECKS)/selftest/targets-rfu_slice.txt
	! $(CHECK_OPENROAD) -python tests/targets.py $(CHECKS)/selftest/rfu_top.odb flow/rfu_top/config.mk \
	  > $(CHECKS)/selftest/targets-rfu_top.txt 2>&1
	grep '^FAIL channel u_eval u_slice1' $(CHECKS)/selftest/targets-rfu_top.txt
	grep '^FAIL channel u_eval u_slice3' $(CHECKS)/selftest/targets-rfu_top.txt

# Every self-test of the checks above
.PHONY: selftest-checks
selftest-checks: selftest-scan selftest-reset selftest-flat-timing selftest-targets

# Every check above on the final databases and sign-off's parasitics
.PHONY: checks
checks: scan-check reset-sim reset-sim-netlist flat-timing targets

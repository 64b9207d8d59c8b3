# Stages of one hardened partition, run from the repository root:
#   make -f flow/level.mk LEVEL=rfu_slice place

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR
include flow/$(LEVEL)/config.mk
include flow/common/route.mk
include flow/common/fill.mk
include flow/common/sums.mk

export LEVEL
export BUILD_DIR := build/$(LEVEL)
ORFS_WORK := $(abspath $(BUILD_DIR)/orfs)
ORFS_RESULTS := $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NAME)/base
ORFS_REPORTS := $(ORFS_WORK)/reports/$(PLATFORM)/$(DESIGN_NAME)/base

# DFFHQx4 is the only flop with Q and has no scan twin, so flops map to DFFHQN.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* \
  $(addsuffix _ASAP7*,$(PIN_ACCESS_DONT_USE))

# One OpenROAD stage: script, log, run time and peak memory
define run_stage
	mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	/usr/bin/time -f '$(1): %e s, peak %M kB' -o $(BUILD_DIR)/logs/$(1).time \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit \
	  flow/scripts/$(1).tcl > $(BUILD_DIR)/logs/$(1).log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/logs/$(1).log; exit 1; }
	cat $(BUILD_DIR)/logs/$(1).time
endef

LEVEL_FILES := flow/$(LEVEL)/config.mk flow/common/synth.mk
SETUP_FILES := $(LEVEL_FILES) flow/common/setup.tcl flow/common/route.mk
SDC_FILES := $(SDC_FILE) $(SHIFT_SDC_FILE)

ROUTE_FILES := flow/common/route.mk flow/scripts/stage_report.tcl

.PHONY: synth floorplan place global-place cts global-route route eco vt-swap size final gds ci check selftest
synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/pdn.odb
global-place: $(BUILD_DIR)/global_place.odb
place: $(BUILD_DIR)/place.odb
cts: $(BUILD_DIR)/cts.odb
global-route: $(BUILD_DIR)/global_route.odb
route: $(BUILD_DIR)/route.odb
eco: $(BUILD_DIR)/eco.odb
vt-swap: $(BUILD_DIR)/vt_swap.odb
size: $(BUILD_DIR)/size.odb
final: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds

# Synthesis by ORFS, with our own Yosys script
$(BUILD_DIR)/synth.v: $(call input_sum,synth,$(VERILOG_FILES) $(SDC_FILE) $(LEVEL_FILES) \
  flow/scripts/synth.tcl)
	rm -rf $(ORFS_WORK)
	mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	/usr/bin/time -f 'synth: %e s, peak %M kB' -o $(BUILD_DIR)/logs/synth.time \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath flow/$(LEVEL)/config.mk) WORK_HOME=$(ORFS_WORK) \
	  DONT_USE_CELLS='$(SYNTH_DONT_USE)' synth > $(BUILD_DIR)/logs/synth.log 2>&1
	cat $(BUILD_DIR)/logs/synth.time
	cp $(ORFS_REPORTS)/synth_stat.txt $(BUILD_DIR)/reports/synth_stat.txt
	cp $(ORFS_RESULTS)/1_synth.odb $(BUILD_DIR)/synth.odb
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# Outline, macros, pins, taps, scan flops
$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/synth.v $(call input_sum,floorplan,$(SETUP_FILES) \
  $(SDC_FILES) flow/scripts/floorplan.tcl flow/scripts/clock_gate_ties.tcl flow/scripts/scan_insert.tcl \
  flow/$(LEVEL)/floorplan.tcl flow/common/tracks.tcl \
  flow/$(LEVEL)/pins.tcl flow/common/pin_groups.tcl flow/common/lane_groups.tcl)
	$(call run_stage,floorplan)

# Power grid
$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/floorplan.odb $(call input_sum,pdn,flow/scripts/pdn.tcl $(SETUP_FILES))
	$(call run_stage,pdn)

# Pins by connectivity, timing-driven global placement, scan stitching
$(BUILD_DIR)/global_place.odb: $(BUILD_DIR)/pdn.odb $(call input_sum,global_place,$(SETUP_FILES) \
  $(SDC_FILES) flow/scripts/global_place.tcl flow/scripts/scan_stitch.tcl flow/scripts/scan_port.tcl \
  flow/$(LEVEL)/pins.tcl flow/common/pin_groups.tcl flow/common/lane_groups.tcl)
	$(call run_stage,global_place)

# Port buffers, electrical and setup repair, legal placement, timing reports
$(BUILD_DIR)/place.odb: $(BUILD_DIR)/global_place.odb $(call input_sum,place,$(SETUP_FILES) \
  flow/common/route.mk $(SDC_FILES) flow/scripts/place.tcl flow/scripts/report.tcl)
	$(call run_stage,place)

# Clock tree, SRAMs on the register tree, setup and hold repair at both corners
$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/place.odb $(call input_sum,cts,$(SETUP_FILES) $(ROUTE_FILES) \
  $(SDC_FILES) flow/scripts/cts.tcl)
	$(call run_stage,cts)

# Global routing, repair on its parasitics, antennas
$(BUILD_DIR)/global_route.odb: $(BUILD_DIR)/cts.odb $(call input_sum,global_route,$(SETUP_FILES) \
  $(ROUTE_FILES) $(SDC_FILES) flow/scripts/global_route.tcl $(wildcard flow/$(LEVEL)/crossing.tcl))
	$(call run_stage,global_route)

# Decap and fill, detailed routing
$(BUILD_DIR)/route.odb: $(BUILD_DIR)/global_route.odb $(call input_sum,route,$(SETUP_FILES) \
  $(ROUTE_FILES) flow/common/fill.mk flow/scripts/route.tcl)
	$(call run_stage,route)

# Setup and hold repair on extracted parasitics, and a detailed route of
# the nets it touched. A route that stops on a pin without access point is
# run again with that pin's net taken up as well, up to three times, and
# then with every net routed again.
$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/route.odb $(call input_sum,eco,$(SETUP_FILES) $(ROUTE_FILES) \
  $(SDC_FILES) flow/scripts/eco_extract.tcl flow/scripts/eco.tcl $(wildcard flow/$(LEVEL)/eco_take_up.txt))
	$(call run_stage,eco_extract)
	rm -f $(BUILD_DIR)/reports/eco_access.txt
	@attempt=0; \
	for reroute in $${ECO_REROUTE_ALL:-0 0 0} 1; do \
	  attempt=$$((attempt + 1)); \
	  echo "eco: run $$attempt with ECO_REROUTE_ALL=$$reroute"; \
	  ECO_REROUTE_ALL=$$reroute ECO_TAKE_UP="$$(cat $(BUILD_DIR)/reports/eco_access.txt 2>/dev/null)" \
	    /usr/bin/time -f 'eco: %e s, peak %M kB' -o $(BUILD_DIR)/logs/eco.time \
	    openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/scripts/eco.tcl \
	    > $(BUILD_DIR)/logs/eco.log 2>&1 && { cat $(BUILD_DIR)/logs/eco.time; exit 0; }; \
	  cp $(BUILD_DIR)/logs/eco.log $(BUILD_DIR)/logs/eco_run$$attempt.log; \
	  test -s $(BUILD_DIR)/reports/eco_access.txt || { tail -20 $(BUILD_DIR)/logs/eco.log; exit 1; }; \
	  echo "eco: no access point on $$(tr '\n' ' ' < $(BUILD_DIR)/reports/eco_access.txt)"; \
	done; exit 1

# Setup repair by threshold-voltage swaps, which leave the wires as they are
$(BUILD_DIR)/vt_swap.odb: $(BUILD_DIR)/eco.odb $(call input_sum,vt_swap,$(SETUP_FILES) $(ROUTE_FILES) \
  $(SDC_FILES) flow/scripts/vt_choose.tcl flow/scripts/vt_swap.tcl)
	$(call run_stage,vt_choose)
	$(call run_stage,vt_swap)

# Setup repair by sizing where the swaps leave a path short, with a detailed
# route of the resized cells' nets
$(BUILD_DIR)/size.odb: $(BUILD_DIR)/vt_swap.odb $(call input_sum,size,$(SETUP_FILES) $(ROUTE_FILES) \
  flow/common/fill.mk $(SDC_FILES) flow/scripts/eco_route.tcl flow/scripts/size.tcl \
  $(wildcard flow/$(LEVEL)/size_take_up.txt))
	$(call run_stage,size)

# Final database, netlist, DEF, SPEF and reports
$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v $(BUILD_DIR)/final.spef &: \
  $(BUILD_DIR)/size.odb $(call input_sum,final,$(SETUP_FILES) $(ROUTE_FILES) $(SDC_FILES) \
  flow/scripts/final.tcl)
	$(call run_stage,final)

# GDS: the DEF merged with the cells' layouts by the flow's KLayout script.
# The technology file names its LEFs relative to the DEF's folder.
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.def $(call input_sum,gds,flow/common/route.mk)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(BUILD_DIR)/klayout.lyt \
	  --lef-files $(CELL_LEFS) --reference-dir $(BUILD_DIR)
	/usr/bin/time -f 'gds: %e s, peak %M kB' -o $(BUILD_DIR)/logs/gds.time \
	  klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(BUILD_DIR)/final.def \
	  -rd in_files="$(GDS_FILES)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(BUILD_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD_DIR)/logs/gds.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/logs/gds.log; rm -f $@; exit 1; }
	cat $(BUILD_DIR)/logs/gds.time

# Continuous-integration hook: synthesis to global placement, then the checks
ci: $(BUILD_DIR)/global_place.odb $(SDC_FILES) flow/scripts/ci_check.tcl
	$(call run_stage,ci_check)
	@if grep -E '^\[WARNING STA-0[0-9]+\]' $(BUILD_DIR)/logs/ci_check.log; then \
	  echo "CI FAIL: the constraints name objects that do not exist"; exit 1; fi

# Floorplan and scan targets on the placed database
FLOORPLAN_CHECK := openroad -no_init -no_splash -exit -python tests/floorplan_check.py

check: $(BUILD_DIR)/place.odb tests/floorplan_check.py
	$(FLOORPLAN_CHECK) $(BUILD_DIR)/place.odb flow/$(LEVEL)/config.mk

# The check must fail on a copy with a turned SRAM and a clock pin moved to
# the west edge, and name both faults.
selftest: $(BUILD_DIR)/place.odb tests/floorplan_check.py flow/scripts/floorplan_selftest.tcl
	openroad -no_init -no_splash -exit flow/scripts/floorplan_selftest.tcl \
	  > $(BUILD_DIR)/logs/selftest.log 2>&1
	! $(FLOORPLAN_CHECK) $(BUILD_DIR)/selftest.odb flow/$(LEVEL)/config.mk \
	  > $(BUILD_DIR)/reports/selftest.txt 2>&1
	grep '^FAIL SRAMs upright, pins east' $(BUILD_DIR)/reports/selftest.txt
	grep '^FAIL clock pin in the middle of its edge' $(BUILD_DIR)/reports/selftest.txt
	grep '^FAIL pin sides' $(BUILD_DIR)/reports/selftest.txt

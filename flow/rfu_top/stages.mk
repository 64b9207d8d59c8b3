# Stages of the top level, run from the repository root:
#   make -f flow/rfu_top/stages.mk place
#   make -f flow/rfu_top/stages.mk gds

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR
include flow/rfu_top/config.mk
include flow/common/sums.mk

# A stage that fails leaves no output behind for the next run to trust
.DELETE_ON_ERROR:

export LEVEL := rfu_top
export BUILD_DIR := build/rfu_top
ORFS_WORK := $(abspath $(BUILD_DIR)/orfs)
ORFS_RESULTS := $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NAME)/base
ORFS_REPORTS := $(ORFS_WORK)/reports/$(PLATFORM)/$(DESIGN_NAME)/base

# The partitions' don't-use list: flops map to DFFHQN, which has a scan twin
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# One OpenROAD stage: script, log, run time and peak memory
define run_stage
	mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	/usr/bin/time -f '$(1): %e s, peak %M kB' -o $(BUILD_DIR)/logs/$(1).time \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit \
	  flow/scripts/top_$(1).tcl > $(BUILD_DIR)/logs/$(1).log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/logs/$(1).log; exit 1; }
	cat $(BUILD_DIR)/logs/$(1).time
endef

CONFIG_FILES := flow/rfu_top/config.mk flow/common/synth.mk
SETUP_FILES := $(CONFIG_FILES) flow/scripts/top_setup.tcl
VIEW_FILES := $(foreach level,$(PARTITIONS),build/$(level)/views/$(level).lef \
  build/$(level)/views/$(level)_slow.lib build/$(level)/views/$(level)_fast.lib)

.PHONY: synth floorplan pdn place cts global_route detail_route final gds
synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
pdn: $(BUILD_DIR)/pdn.odb
place: $(BUILD_DIR)/place.odb
cts: $(BUILD_DIR)/cts.odb
global_route: $(BUILD_DIR)/global_route.odb
detail_route: $(BUILD_DIR)/detail_route.odb
final: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds

# Synthesis by ORFS with the partitions' Yosys script, netlist only: the
# partitions stay black boxes, so no database is linked here.
$(BUILD_DIR)/synth.v: $(call input_sum,synth,$(VERILOG_FILES) $(SDC_FILE) $(CONFIG_FILES) \
  flow/scripts/synth.tcl flow/rfu_top/canonicalize.tcl)
	rm -rf $(ORFS_WORK)
	mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	/usr/bin/time -f 'synth: %e s, peak %M kB' -o $(BUILD_DIR)/logs/synth.time \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath flow/rfu_top/config.mk) WORK_HOME=$(ORFS_WORK) \
	  DONT_USE_CELLS='$(SYNTH_DONT_USE)' $(ORFS_RESULTS)/1_2_yosys.v \
	  > $(BUILD_DIR)/logs/synth.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/synth.log; exit 1; }
	cat $(BUILD_DIR)/logs/synth.time
	cp $(ORFS_REPORTS)/synth_stat.txt $(BUILD_DIR)/reports/synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# Outline from the partitions' abstracts, pins, channel rows, taps, scan
# flops. Views written from an older netlist of a partition than the RTL
# that the top was synthesized from link with a warning only, so that
# warning fails the stage.
$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/synth.v $(VIEW_FILES) \
  $(call input_sum,floorplan,$(SETUP_FILES) $(SDC_FILE) flow/scripts/top_floorplan.tcl \
  flow/scripts/clock_gate_ties.tcl flow/scripts/scan_insert.tcl flow/rfu_top/floorplan.tcl \
  flow/rfu_top/pins.tcl flow/common/tracks.tcl \
  flow/common/pin_groups.tcl)
	$(call run_stage,floorplan)
	@if grep '^\[WARNING STA-0200\]' $(BUILD_DIR)/logs/floorplan.log; then \
	  echo "floorplan: a partition's view and the netlist differ in their ports"; \
	  rm -f $@; exit 1; fi

# Power grid
$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/floorplan.odb \
  $(call input_sum,pdn,flow/scripts/top_pdn.tcl $(SETUP_FILES))
	$(call run_stage,pdn)

# Timing-driven placement, pins by connectivity, scan chains, electrical
# repair, legal placement and reports
$(BUILD_DIR)/place.odb: $(BUILD_DIR)/pdn.odb $(call input_sum,place,$(SETUP_FILES) \
  $(SDC_FILE) flow/scripts/top_place.tcl flow/scripts/top_scan.tcl \
  flow/scripts/scan_port.tcl flow/scripts/report.tcl flow/rfu_top/pins.tcl \
  flow/common/pin_groups.tcl)
	$(call run_stage,place)

# Clock trees, partition trunk and balance, post-tree repair
$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/place.odb $(call input_sum,cts,$(SETUP_FILES) $(SDC_FILE) \
  flow/scripts/top_cts.tcl flow/scripts/top_report.tcl)
	$(call run_stage,cts)

# Global route, antennas and hold on the routed estimate
$(BUILD_DIR)/global_route.odb: $(BUILD_DIR)/cts.odb \
  $(call input_sum,global_route,$(SETUP_FILES) $(SDC_FILE) flow/scripts/top_global_route.tcl \
  flow/scripts/top_report.tcl)
	$(call run_stage,global_route)

# Detailed route; the router's markers stay in reports/detail_route_drc.rpt
$(BUILD_DIR)/detail_route.odb: $(BUILD_DIR)/global_route.odb \
  $(call input_sum,detail_route,$(SETUP_FILES) $(SDC_FILE) flow/scripts/top_detail_route.tcl)
	$(call run_stage,detail_route)

# Fill, extraction, reports and IR drop
include flow/rfu_top/power.mk
$(BUILD_DIR)/final.odb: $(BUILD_DIR)/detail_route.odb $(call input_sum,final,$(SETUP_FILES) \
  $(SDC_FILE) flow/scripts/top_final.tcl flow/scripts/top_report.tcl flow/rfu_top/power.mk)
	$(call run_stage,final)

# GDS: the top's DEF streamed with the cells' and the partitions' GDS. A
# partition without its routed GDS stops the stage; gds_trial merges
# whatever exists and leaves the partitions empty.
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
PARTITION_GDS := $(foreach level,$(PARTITIONS),build/$(level)/final.gds)
PARTITION_LEFS := $(foreach level,$(PARTITIONS),build/$(level)/views/$(level).lef)

define stream
	mkdir -p $(BUILD_DIR)/logs
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(BUILD_DIR)/klayout.lyt \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(PARTITION_LEFS) \
	  --reference-dir $(abspath $(BUILD_DIR)) > $(BUILD_DIR)/logs/$(2).log 2>&1
	/usr/bin/time -f '$(2): %e s, peak %M kB' -o $(BUILD_DIR)/logs/$(2).time \
	  klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(BUILD_DIR)/final.def \
	  -rd in_files="$(CELL_GDS) $(3)" -rd seal_file="" -rd out_file=$(1) \
	  -rd tech_file=$(BUILD_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(BUILD_DIR)/logs/$(2).log 2>&1 \
	  || { grep -E 'ERROR|WARNING' $(BUILD_DIR)/logs/$(2).log | tail -20; exit 1; }
	cat $(BUILD_DIR)/logs/$(2).time
endef

# The SRAMs inside the slices are fakeram macros, which the kit ships
# without a layout; they stay empty cells, as in the slice's own GDS.
$(BUILD_DIR)/final.gds: export GDS_ALLOW_EMPTY = fakeram.*
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb $(PARTITION_LEFS) \
  $(wildcard $(PARTITION_GDS))
	@for gds in $(PARTITION_GDS); do \
	  test -f $$gds || { echo "gds: $$gds does not exist; the partition must be routed and streamed first"; exit 1; }; \
	done
	$(call stream,$@,gds,$(PARTITION_GDS))

empty :=
space := $(empty) $(empty)
.PHONY: gds_trial
gds_trial: export GDS_ALLOW_EMPTY = ^($(subst $(space),|,$(PARTITIONS))|fakeram.*)$$
gds_trial: $(BUILD_DIR)/final.odb
	$(call stream,$(BUILD_DIR)/trial.gds,gds_trial,$(wildcard $(PARTITION_GDS)))

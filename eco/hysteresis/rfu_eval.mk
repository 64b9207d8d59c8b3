# Hysteresis ECO on the routed evaluator, run from the repository root:
#   make -f eco/hysteresis/rfu_eval.mk ECO_BASE=build/rfu_eval/final.odb gds

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR
LEVEL := rfu_eval
include flow/$(LEVEL)/config.mk
include flow/common/route.mk
include flow/common/fill.mk
include flow/common/sums.mk

# A stage that fails leaves no output behind for the next run to trust
.DELETE_ON_ERROR:

export BUILD_DIR := build/eco/hysteresis/$(LEVEL)
export ECO_BASE ?= build/$(LEVEL)/final.odb
export SELECT_NETLIST := $(BUILD_DIR)/select.v

# Select terms, mapped with the libraries and barred cells of the
# evaluator's synthesis
export SELECT_LIB_FILES := $(foreach vt,$(ASAP7_USE_VT),$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz))
export SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* \
  $(addsuffix _ASAP7*,$(PIN_ACCESS_DONT_USE))

.PHONY: select eco gds
select: $(SELECT_NETLIST)
eco: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds

$(SELECT_NETLIST): $(call input_sum,select,eco/hysteresis/select.sv eco/hysteresis/select.tcl \
  flow/$(LEVEL)/config.mk)
	mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	yosys -c eco/hysteresis/select.tcl > $(BUILD_DIR)/logs/select.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/logs/select.log; exit 1; }
	grep -m1 ' cells$$' $(BUILD_DIR)/reports/select_stat.txt

# Splice, legal placement, incremental routing, fill, final files
$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v $(BUILD_DIR)/final.spef &: \
  $(ECO_BASE) $(SELECT_NETLIST) $(call input_sum,eco,flow/$(LEVEL)/config.mk flow/common/setup.tcl \
  flow/common/route.mk flow/common/fill.mk $(SDC_FILE) flow/scripts/stage_report.tcl eco/hysteresis/eco.tcl)
	mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	/usr/bin/time -f 'eco: %e s, peak %M kB' -o $(BUILD_DIR)/logs/eco.time \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit eco/hysteresis/eco.tcl \
	  > $(BUILD_DIR)/logs/eco.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/eco.log; exit 1; }
	cat $(BUILD_DIR)/logs/eco.time

# GDS as the evaluator's own: the DEF merged with the cells' layouts by the
# flow's KLayout script. The technology file names its LEFs relative to the
# DEF's folder.
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.def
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

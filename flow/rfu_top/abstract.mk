# Views of a partition for the top, run from the repository root:
#   make -f flow/rfu_top/abstract.mk LEVEL=rfu_slice views
# The top's flow reads the slow and fast models, sign-off the typical too.
# They come from the routed database; ABSTRACT_SOURCE=place gives early
# views from the placed one.

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR
include flow/$(LEVEL)/config.mk
include flow/common/sums.mk

# A stage that fails leaves no output behind for the next run to trust
.DELETE_ON_ERROR:

export BUILD_DIR := build/$(LEVEL)
VIEWS := $(BUILD_DIR)/views
export ABSTRACT_SOURCE ?= final

# One corner a session
define run_corner
	mkdir -p $(BUILD_DIR)/logs
	CORNER=$(1) /usr/bin/time -f 'abstract $(1): %e s, peak %M kB' \
	  -o $(BUILD_DIR)/logs/abstract_$(1).time \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/scripts/top_abstract.tcl \
	  > $(BUILD_DIR)/logs/abstract_$(1).log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/logs/abstract_$(1).log; exit 1; }
	cat $(BUILD_DIR)/logs/abstract_$(1).time
endef

ABSTRACT_SOURCES := $(SDC_FILE) flow/$(LEVEL)/config.mk flow/scripts/top_abstract.tcl \
  $(wildcard flow/$(LEVEL)/crossing.tcl)
ABSTRACT_INPUTS := $(BUILD_DIR)/$(ABSTRACT_SOURCE).odb \
  $(if $(filter final,$(ABSTRACT_SOURCE)),$(BUILD_DIR)/final.spef) \
  $(call input_sum,views,$(ABSTRACT_SOURCES))

.PHONY: views
views: $(VIEWS)/$(LEVEL).lef $(VIEWS)/$(LEVEL)_slow.lib $(VIEWS)/$(LEVEL)_typical.lib \
  $(VIEWS)/$(LEVEL)_fast.lib

$(VIEWS)/$(LEVEL).lef $(VIEWS)/$(LEVEL)_slow.lib &: $(ABSTRACT_INPUTS)
	$(call run_corner,slow)

$(VIEWS)/$(LEVEL)_typical.lib: $(ABSTRACT_INPUTS)
	$(call run_corner,typical)

$(VIEWS)/$(LEVEL)_fast.lib: $(ABSTRACT_INPUTS)
	$(call run_corner,fast)

# Top-level flow, partition views to placement, included by the top-level
# Makefile. Each target reruns a stage only when one of its inputs has
# changed.

TOP_PARTITIONS := rfu_slice rfu_eval
TOP_MAKE := $(MAKE) --no-print-directory -f flow/rfu_top/stages.mk
ABSTRACT_MAKE := $(MAKE) --no-print-directory -f flow/rfu_top/abstract.mk

.PHONY: $(addprefix abstract-,$(TOP_PARTITIONS))
.PHONY: synth-rfu_top floorplan-rfu_top pdn-rfu_top place-rfu_top

# Views of a routed partition (ABSTRACT_SOURCE=place for early ones): LEF,
# and a Liberty model for each corner
ABSTRACT_SOURCE ?= final
$(addprefix abstract-,$(TOP_PARTITIONS)): abstract-%: $(ABSTRACT_SOURCE)-%
	$(ABSTRACT_MAKE) LEVEL=$* ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) views

# Netlist with the partitions as black boxes, also used by CI
synth-rfu_top:
	$(TOP_MAKE) synth

floorplan-rfu_top: synth-rfu_top $(addprefix abstract-,$(TOP_PARTITIONS))
	$(TOP_MAKE) floorplan

pdn-rfu_top: floorplan-rfu_top
	$(TOP_MAKE) pdn

place-rfu_top: pdn-rfu_top
	$(TOP_MAKE) place

# Partition flow, synthesis to GDS, included by the top-level Makefile.
# Each target reruns a stage only when one of its inputs has changed.

FLOW_LEVELS := rfu_slice rfu_eval
FLOW_MAKE := $(MAKE) --no-print-directory -f flow/level.mk

FLOW_STAGES := synth floorplan place cts global-route route eco vt-swap size final gds
.PHONY: $(foreach stage,$(FLOW_STAGES) check-floorplan,$(addprefix $(stage)-,$(FLOW_LEVELS)))

$(addprefix synth-,$(FLOW_LEVELS)): synth-%:
	$(FLOW_MAKE) LEVEL=$* synth

$(addprefix floorplan-,$(FLOW_LEVELS)): floorplan-%:
	$(FLOW_MAKE) LEVEL=$* floorplan

$(addprefix place-,$(FLOW_LEVELS)): place-%:
	$(FLOW_MAKE) LEVEL=$* place

$(addprefix cts-,$(FLOW_LEVELS)): cts-%:
	$(FLOW_MAKE) LEVEL=$* cts

$(addprefix global-route-,$(FLOW_LEVELS)): global-route-%:
	$(FLOW_MAKE) LEVEL=$* global-route

$(addprefix route-,$(FLOW_LEVELS)): route-%:
	$(FLOW_MAKE) LEVEL=$* route

$(addprefix eco-,$(FLOW_LEVELS)): eco-%:
	$(FLOW_MAKE) LEVEL=$* eco

$(addprefix vt-swap-,$(FLOW_LEVELS)): vt-swap-%:
	$(FLOW_MAKE) LEVEL=$* vt-swap

$(addprefix size-,$(FLOW_LEVELS)): size-%:
	$(FLOW_MAKE) LEVEL=$* size

$(addprefix final-,$(FLOW_LEVELS)): final-%:
	$(FLOW_MAKE) LEVEL=$* final

$(addprefix gds-,$(FLOW_LEVELS)): gds-%:
	$(FLOW_MAKE) LEVEL=$* gds

# Floorplan and scan targets held against the placed database
$(addprefix check-floorplan-,$(FLOW_LEVELS)): check-floorplan-%:
	$(FLOW_MAKE) LEVEL=$* check

# CI: rfu_slice through global placement, failing on an unconstrained
# endpoint, an SDC name that matches nothing, an illegal macro or an
# unconnected supply
.PHONY: ci-place-rfu_slice
ci-place-rfu_slice:
	@start=$$(date +%s); \
	$(FLOW_MAKE) LEVEL=rfu_slice ci && \
	echo "ci-place-rfu_slice: $$(( $$(date +%s) - start )) s"

# The floorplan check must fail on a database with a turned SRAM and a moved pin
.PHONY: check-floorplan-selftest
check-floorplan-selftest:
	$(FLOW_MAKE) LEVEL=rfu_slice selftest

# Late changes as patches on a copy of rtl/, included by the top-level Makefile

# The second revision carries both changes, so rotation_count is applied on
# top of hysteresis and build/eco/rotation_count/rtl holds both.
ECO_NAMES := hysteresis rotation_count
ECO_PATCHES_hysteresis := eco/hysteresis/rtl.patch
ECO_PATCHES_rotation_count := eco/hysteresis/rtl.patch eco/rotation_count/rtl.patch

.PHONY: $(addprefix eco-rtl-,$(ECO_NAMES)) $(addprefix eco-lint-,$(ECO_NAMES))

# Patched copy. We take no fuzz and no offset, since the patches are made
# against the frozen RTL and any drift means they have to be made again.
# Only the copy is removed first, so the ECOs' databases beside it stay.
$(addprefix eco-rtl-,$(ECO_NAMES)): eco-rtl-%:
	rm -rf build/eco/$*/rtl build/eco/$*/patch.log
	mkdir -p build/eco/$*
	cp -r rtl build/eco/$*/rtl
	set -o pipefail; for patch_file in $(ECO_PATCHES_$*); do \
	  patch -d build/eco/$* -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch <$$patch_file \
	    | tee -a build/eco/$*/patch.log || exit 1; \
	done
	! grep -E 'offset|fuzz|FAILED|Reversed' build/eco/$*/patch.log

# Lint of the patched copy with the file list of design.json
$(addprefix eco-lint-,$(ECO_NAMES)): eco-lint-%: eco-rtl-%
	$(VERILATOR) --lint-only -Wall -Wno-fatal --top-module rfu_top $(SRAM_MODELS) \
	  $(patsubst rtl/%,build/eco/$*/rtl/%,$(RTL)) >build/eco/$*/lint.log 2>&1 || { cat build/eco/$*/lint.log; exit 1; }
	grep -c '^%Warning' build/eco/$*/lint.log || true

# Patched bench beside the patched RTL, from the same copy
ECO_TB_PATCHES_hysteresis := eco/hysteresis/tb.patch
ECO_TB_PATCHES_rotation_count := eco/hysteresis/tb.patch eco/rotation_count/tb.patch

.PHONY: $(addprefix eco-tb-,$(ECO_NAMES)) $(addprefix eco-bench-,$(ECO_NAMES))

$(addprefix eco-tb-,$(ECO_NAMES)): eco-tb-%: eco-rtl-%
	rm -rf build/eco/$*/tb build/eco/$*/tb_patch.log
	cp -r tb build/eco/$*/tb
	set -o pipefail; for patch_file in $(ECO_TB_PATCHES_$*); do \
	  patch -d build/eco/$* -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch <$$patch_file \
	    | tee -a build/eco/$*/tb_patch.log || exit 1; \
	done
	! grep -E 'offset|fuzz|FAILED|Reversed' build/eco/$*/tb_patch.log

# The revision's bench runs through the sign-off command, on the run list
# of eco/NAME/design.json
$(addprefix eco-bench-,$(ECO_NAMES)): eco-bench-%: eco-tb-%
	signoff run signoff/rfu_top_$*.toml --only design,bench -j $(THREADS) \
	  --out build/signoff/rfu_top_$*.bench

# Hysteresis: the evaluator's own synthesis of the patched copy, then the
# change spliced into the routed evaluator
.PHONY: eco-synth-hysteresis eco-hysteresis
HYSTERESIS_RTL := $(sort $(abspath $(patsubst rtl/%,build/eco/hysteresis/rtl/%, \
  rtl/rfu_pkg.sv $(wildcard rtl/rfu_eval*.sv) rtl/rfu_area.sv)))

eco-synth-hysteresis: eco-rtl-hysteresis
	$(FLOW_MAKE) LEVEL=rfu_eval BUILD_DIR=build/eco/hysteresis/rfu_eval \
	  VERILOG_FILES='$(HYSTERESIS_RTL)' synth

# ECO_BASE names another routed evaluator than build/rfu_eval/final.odb
eco-hysteresis: eco-synth-hysteresis eco-tb-hysteresis
	$(MAKE) --no-print-directory -f eco/hysteresis/rfu_eval.mk gds

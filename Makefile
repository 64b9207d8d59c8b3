# Joaquinite-RFU build and checks

SHELL := /bin/bash
PYTHON ?= python3
VERILATOR ?= verilator
THREADS ?= 4

RTL := $(shell $(PYTHON) -c "import json;print(' '.join(json.load(open('design.json'))['files']))")
SRAM_MODELS := tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v

.PHONY: all test ci model-test unit-test bench early signoff views clean cases

include flow/flow.mk
include flow/top.mk
include tests/checks.mk
include eco/eco.mk

all: views

# Quick checks
test: model-test unit-test bench

model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

cases:
	$(PYTHON) model/gen_cases.py

# Unit tests of the area unit and the ring station, rerun every time
unit-test: area-test ring-test

.PHONY: area-test ring-test
area-test: tests/unit/area_tb.sv rtl/rfu_area.sv rtl/rfu_pkg.sv tests/cases/area_vectors.hex
	mkdir -p build/unit/area
	$(VERILATOR) --binary --timing -Wno-fatal -j $(THREADS) --Mdir build/unit/area --top-module area_tb \
	  rtl/rfu_pkg.sv rtl/rfu_area.sv tests/unit/area_tb.sv -o area_tb >build/unit/area/build.log
	build/unit/area/area_tb | tee build/unit/area/run.log
	grep -q '^AREA PASS' build/unit/area/run.log

ring-test:
	mkdir -p build/unit/ring
	$(VERILATOR) --binary --timing -Wno-fatal -j $(THREADS) --Mdir build/unit/ring --top-module ring_tb \
	  rtl/rfu_pkg.sv rtl/rfu_sync.sv rtl/rfu_reset_sync.sv $(wildcard rtl/rfu_ring_*.sv) tests/unit/ring_tb.sv -o ring_tb >build/unit/ring/build.log
	build/unit/ring/ring_tb | tee build/unit/ring/run.log
	grep -q '^RING PASS' build/unit/ring/run.log

# Top-level bench through the sign-off command
bench:
	signoff run signoff/rfu_top.toml --only lock,design,bench

# Bench, coverage and mutants, each with its own output folder
.PHONY: function
function:
	signoff run signoff/rfu_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out build/signoff/rfu_top.function


# Constraints and taps of every level before routing
early: place-rfu_slice synth-rfu_eval synth-rfu_top
	signoff run signoff/rfu_slice.toml --early build/rfu_slice/place.odb --out build/signoff/rfu_slice.early
	signoff run signoff/rfu_eval.toml --early build/rfu_eval/synth.v --out build/signoff/rfu_eval.early
	signoff run signoff/rfu_top.toml --early build/rfu_top/synth.v --out build/signoff/rfu_top.early

# What CI runs on every landing. The mutant runs (8 jobs) go side by side
# with the slice flow (4 threads) and the other two syntheses.
ci: model-test unit-test
	$(MAKE) -j 4 THREADS=8 ci-parallel
	$(MAKE) early-ci

.PHONY: ci-parallel ci-slice early-ci
ci-parallel: function ci-slice synth-rfu_eval synth-rfu_top

# One level's stages in order, so that no two makes build the same file
ci-slice:
	$(MAKE) ci-place-rfu_slice
	$(MAKE) check-floorplan-rfu_slice
	$(MAKE) check-floorplan-selftest

early-ci:
	signoff run signoff/rfu_slice.toml --early build/rfu_slice/global_place.odb --out build/signoff/rfu_slice.early
	signoff run signoff/rfu_eval.toml --early build/rfu_eval/synth.v --out build/signoff/rfu_eval.early
	signoff run signoff/rfu_top.toml --early build/rfu_top/synth.v --out build/signoff/rfu_top.early

# Hand-off views of the partitions: LEF, Liberty at each corner, GDS
views: $(addprefix abstract-,$(TOP_PARTITIONS)) $(addprefix gds-,$(TOP_PARTITIONS))

# Every level from the committed files to GDS, each through the sign-off
# command, then the project's own checks. The partitions go first, since the
# top is timed on their views. The hysteresis change is made on the routed
# evaluator and signed off on its own; the rotation count has no script yet,
# since it is made on a routed top.
signoff: views
	signoff run signoff/rfu_slice.toml --out build/signoff/rfu_slice
	signoff run signoff/rfu_eval.toml --out build/signoff/rfu_eval
	$(MAKE) eco-hysteresis
	signoff run signoff/rfu_eval_hysteresis.toml --out build/signoff/rfu_eval_hysteresis
	$(TOP_MAKE) gds
	signoff run signoff/rfu_top.toml --out build/signoff/rfu_top
	$(MAKE) checks

clean:
	rm -rf build/*

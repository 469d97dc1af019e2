# boxfish-dof build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

include flow/common/stage.mk
include flow/common/gds.mk
include flow/dof_tile/dof_tile.mk
include $(wildcard flow/boxfish_dof/boxfish_dof.mk)
include $(wildcard flow/common/*_checks.mk)
include flow/common/clock_baseline.mk

CI_OUT = build/ci
TOP_BUILD = $(or $(BOXFISH_DOF_BUILD),build/boxfish_dof)

# Every landing: the model's self-checks, lock, design, bench, coverage and mutants at both levels, the bench at gather reaches 4 to 6, the tile through global placement, early sign-off, the tile's floorplan check, self-tests of the own checks, reset check on the RTL
ci: ci-model ci-bench-tile ci-bench-top bench-reach ci-early-tile ci-early-top dof_tile-check dof_tile-check-selftest layout-checks-selftest reset-x reset-x-selftest
	@echo "ci: every check passed"

# Self-checks of the reference model and the golden cases it wrote
ci-model:
	python3 model/check_model.py

# Lock, design, bench, coverage and mutants of the tile, tested in the top's bench
ci-bench-tile:
	signoff run signoff/dof_tile.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/dof_tile.bench

# Lock, design, bench, coverage and mutants of the top
ci-bench-top:
	signoff run signoff/boxfish_dof.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/boxfish_dof.bench

# Constraints of the tile on its placed database
ci-early-tile: $(TILE_BUILD)/7_global_place.odb
	signoff run signoff/dof_tile.toml --early $< -j $(THREADS) --out $(CI_OUT)/dof_tile.early

# Constraints of the top on its netlist
ci-early-top: boxfish_dof-synth
	signoff run signoff/boxfish_dof.toml --early $(TOP_BUILD)/1_synth.v -j $(THREADS) --out $(CI_OUT)/boxfish_dof.early

# Floorplan and scan targets of the placed tile
dof_tile-check: $(TILE_BUILD)/7_global_place.odb
	CHECK_DB=$< openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_floorplan.tcl

# Self-test of the floorplan check on bad copies of the placed tile
dof_tile-check-selftest: $(TILE_BUILD)/7_global_place.odb
	THREADS=$(THREADS) scripts/layout_checks/floorplan_selftest.sh build/layoutchecks/floorplan_dof_tile dof_tile $<

# List the main targets
help:
	@awk '/^# / {text = substr($$0, 3)} /^[a-z][a-z_-]*:/ && text {sub(/:.*/, ""); printf "make %-22s %s\n", $$0, text} !/^# / {text = ""}' \
		Makefile flow/dof_tile/dof_tile.mk flow/boxfish_dof/boxfish_dof.mk $(wildcard flow/common/*_checks.mk)

.PHONY: help ci ci-model ci-bench-tile ci-bench-top ci-early-tile ci-early-top dof_tile-check dof_tile-check-selftest

# Whole sign-off of the tile, then of the top, each into build/signoff/NAME, then the project's own checks
# The own checks run whatever the sign-off found, and the target fails if either failed.
signoff:
	@status=0; $(MAKE) --no-print-directory signoff-boxfish_dof || status=1; \
	$(MAKE) -k --no-print-directory sim-checks layout-checks || status=1; exit $$status
# SIGNOFF_FLAGS=--record writes each level's figures into runs/signoff.csv, passed or not
SIGNOFF_FLAGS ?=
# Cores that each sign-off run takes; they set how many checks run at once, not the layout, which the flow's
# THREADS and BACK_THREADS fix
SIGNOFF_JOBS ?= $(THREADS)
signoff-dof_tile: $(TILE_BUILD)/12_final.odb $(TILE_BUILD)/dof_tile.gds
	signoff run signoff/dof_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
signoff-boxfish_dof: signoff-dof_tile $(TOP_BUILD)/12_final.odb $(TOP_BUILD)/boxfish_dof.gds $(TILE_VIEWS)
	signoff run signoff/boxfish_dof.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

.PHONY: signoff signoff-dof_tile signoff-boxfish_dof

# Strict antenna checks of both levels' GDS

TILE_BUILD ?= build/dof_tile
TOP_BUILD ?= $(or $(BOXFISH_DOF_BUILD),build/boxfish_dof)
ANTENNA_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
ANTENNA_TILE_GDS ?= $(TILE_BUILD)/dof_tile.gds
ANTENNA_TOP_GDS ?= $(TOP_BUILD)/boxfish_dof.gds
ANTENNA_TIMEOUT ?= 14400

# Run the kit's antenna deck, edited to count a diode only from the metal that joins it (GDS, top cell, build folder)
antenna_strict = mkdir -p $(3)/reports $(3)/logs; \
	$(ANTENNA_KLAYOUT_PYTHON) scripts/layout_checks/antenna_strict.py $(1) --cell $(2) --threads $(THREADS) \
	--timeout $(ANTENNA_TIMEOUT) --out $(3)/reports/antenna_strict.rpt --work $(3)/logs/antenna_strict 2>&1 \
	| tee $(3)/logs/antenna_strict.log | { grep --line-buffered -E '^(antenna_strict|violation|standing)' || true; }

# Antenna ratios of the tile's GDS with the SRAM's nets, up to 220 standing against the limit of 200
dof_tile-antenna-strict: $(ANTENNA_TILE_GDS)
	$(call antenna_strict,$<,dof_tile,$(TILE_BUILD))

# Antenna ratios of the top's GDS with the tiles' nets, up to 220 standing against the limit of 200
boxfish_dof-antenna-strict: $(ANTENNA_TOP_GDS)
	$(call antenna_strict,$<,boxfish_dof,$(TOP_BUILD))

.PHONY: dof_tile-antenna-strict boxfish_dof-antenna-strict

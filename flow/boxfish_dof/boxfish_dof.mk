# boxfish_dof top level, synthesis to placement

BOXFISH_DOF_BUILD   ?= build/boxfish_dof
BOXFISH_DOF_FLOW    := flow/boxfish_dof
BOXFISH_DOF_THREADS := 3
BOXFISH_DOF_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
BOXFISH_DOF_PYTHON  ?= python3
BOXFISH_DOF_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Placed tile views, written one corner a session by the tile flow
BOXFISH_DOF_TILE_LEF      ?= build/dof_tile/dof_tile.lef
BOXFISH_DOF_TILE_LIB_SLOW ?= build/dof_tile/dof_tile_slow.lib
BOXFISH_DOF_TILE_LIB_TYP  ?= build/dof_tile/dof_tile_typ.lib
BOXFISH_DOF_TILE_LIB_FAST ?= build/dof_tile/dof_tile_fast.lib
# The tile's mean insertion delay, beside its slow view, which the tree stage reads as the view's sidecar
BOXFISH_DOF_TILE_INSERTION ?= $(basename $(BOXFISH_DOF_TILE_LIB_SLOW)).insertion
BOXFISH_DOF_TILE_VIEWS = $(BOXFISH_DOF_TILE_LEF) $(BOXFISH_DOF_TILE_LIB_SLOW) $(BOXFISH_DOF_TILE_LIB_TYP) $(BOXFISH_DOF_TILE_LIB_FAST)

BOXFISH_DOF_RTL ?= $(shell $(BOXFISH_DOF_PYTHON) -c 'import json; print(" ".join(json.load(open("designs/boxfish_dof.json"))["files"]))')
BOXFISH_DOF_FUNC_SDC  := flow/sdc/boxfish_dof_func.sdc
BOXFISH_DOF_SHIFT_SDC := flow/sdc/boxfish_dof_shift.sdc

# Environment of every OpenROAD stage
BOXFISH_DOF_ENV = PLATFORM_DIR=$(BOXFISH_DOF_PLATFORM) BUILD=$(BOXFISH_DOF_BUILD) SDC=$(BOXFISH_DOF_FUNC_SDC) \
    TILE_LEF=$(BOXFISH_DOF_TILE_LEF) TILE_LIB_SLOW=$(BOXFISH_DOF_TILE_LIB_SLOW) \
    TILE_LIB_TYP=$(BOXFISH_DOF_TILE_LIB_TYP) TILE_LIB_FAST=$(BOXFISH_DOF_TILE_LIB_FAST) TMPDIR=/tmp \
    DESIGN=boxfish_dof FLOW_LEVEL=$(BOXFISH_DOF_FLOW) REPORTS=$(BOXFISH_DOF_BUILD)/reports \
    SCAN_CHAINS=4 SCAN_SPLIT=y SCAN_STRIPE_PITCH=60 SCAN_KNOWN_END=1
BOXFISH_DOF_OPENROAD = openroad -no_init -no_splash -threads $(BOXFISH_DOF_THREADS) -exit

# Key a stage by the content of its inputs, so that the key file changes only when they do
define boxfish_dof_key
	@flow/common/stage_key.sh $@ threads=$(BOXFISH_DOF_THREADS) $(TOOL_VERSIONS) -- $(filter-out boxfish-dof-force,$^) > /dev/null
endef

# Run one OpenROAD stage, keep its log and show its own progress lines
define boxfish_dof_stage
	@echo "boxfish_dof: $(notdir $(basename $@))"
	@mkdir -p $(BOXFISH_DOF_BUILD)/logs
	@$(BOXFISH_DOF_ENV) $(BOXFISH_DOF_OPENROAD) $(1) 2>&1 | tee $(BOXFISH_DOF_BUILD)/logs/$(notdir $(basename $@)).log \
	    | { grep --line-buffered -E '^[a-z_ ]+: |ERROR|^Error' || true; }
	@test -f $@
endef

.PHONY: boxfish-dof-force
boxfish-dof-force:

# Synthesis by the ORFS flow, with the tile as a black box
BOXFISH_DOF_ORFS := $(BOXFISH_DOF_BUILD)/orfs
$(BOXFISH_DOF_BUILD)/1_synth.key: $(BOXFISH_DOF_RTL) designs/boxfish_dof.json $(BOXFISH_DOF_FLOW)/config.mk \
    $(BOXFISH_DOF_FLOW)/synth_canonicalize.tcl $(BOXFISH_DOF_FUNC_SDC) boxfish-dof-force
	$(boxfish_dof_key)

$(BOXFISH_DOF_BUILD)/1_synth.v: $(BOXFISH_DOF_BUILD)/1_synth.key
	@echo "boxfish_dof: 1_synth"
	@rm -rf $(BOXFISH_DOF_ORFS)
	@mkdir -p $(BOXFISH_DOF_BUILD)/logs
	@$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(BOXFISH_DOF_FLOW)/config.mk) \
	    WORK_HOME=$(abspath $(BOXFISH_DOF_ORFS)) NUM_CORES=$(BOXFISH_DOF_THREADS) YOSYS_MAX_THREADS=$(BOXFISH_DOF_THREADS) \
	    TMPDIR=/tmp BOXFISH_DOF_RTL="$(BOXFISH_DOF_RTL)" \
	    $(abspath $(BOXFISH_DOF_ORFS))/results/ihp-sg13g2/boxfish_dof/base/1_2_yosys.v > $(BOXFISH_DOF_BUILD)/logs/1_synth.log 2>&1 \
	    || { tail -20 $(BOXFISH_DOF_BUILD)/logs/1_synth.log; exit 1; }
	@cp $(BOXFISH_DOF_ORFS)/reports/ihp-sg13g2/boxfish_dof/base/synth_stat.txt $(BOXFISH_DOF_BUILD)/1_synth.stat
	@grep -E "cells$$|Chip area" $(BOXFISH_DOF_BUILD)/1_synth.stat | sed 's/^ */synthesis: /'
	@cp $(BOXFISH_DOF_ORFS)/results/ihp-sg13g2/boxfish_dof/base/1_2_yosys.v $@

# Floorplan, macros, pins, scan swap, power grid and placement, keyed by their scripts and inputs
$(BOXFISH_DOF_BUILD)/2_floorplan.key: $(BOXFISH_DOF_FLOW)/floorplan.tcl $(BOXFISH_DOF_FLOW)/liberty.tcl flow/common/tracks.tcl $(BOXFISH_DOF_FUNC_SDC) \
    $(BOXFISH_DOF_TILE_VIEWS) $(BOXFISH_DOF_BUILD)/1_synth.v boxfish-dof-force
	$(boxfish_dof_key)
$(BOXFISH_DOF_BUILD)/2_floorplan.odb: $(BOXFISH_DOF_BUILD)/2_floorplan.key
	$(call boxfish_dof_stage,$(BOXFISH_DOF_FLOW)/floorplan.tcl)

$(BOXFISH_DOF_BUILD)/3_macros.key: $(BOXFISH_DOF_FLOW)/macros.tcl $(BOXFISH_DOF_BUILD)/2_floorplan.odb boxfish-dof-force
	$(boxfish_dof_key)
$(BOXFISH_DOF_BUILD)/3_macros.odb: $(BOXFISH_DOF_BUILD)/3_macros.key
	$(call boxfish_dof_stage,$(BOXFISH_DOF_FLOW)/macros.tcl)

$(BOXFISH_DOF_BUILD)/4_pins.key: $(BOXFISH_DOF_FLOW)/pins.tcl $(BOXFISH_DOF_BUILD)/3_macros.odb boxfish-dof-force
	$(boxfish_dof_key)
$(BOXFISH_DOF_BUILD)/4_pins.odb: $(BOXFISH_DOF_BUILD)/4_pins.key
	$(call boxfish_dof_stage,$(BOXFISH_DOF_FLOW)/pins.tcl)

$(BOXFISH_DOF_BUILD)/5_scan.key: $(BOXFISH_DOF_FLOW)/scan.tcl $(BOXFISH_DOF_BUILD)/4_pins.odb boxfish-dof-force
	$(boxfish_dof_key)
$(BOXFISH_DOF_BUILD)/5_scan.odb: $(BOXFISH_DOF_BUILD)/5_scan.key
	$(call boxfish_dof_stage,$(BOXFISH_DOF_FLOW)/scan.tcl)

$(BOXFISH_DOF_BUILD)/6_power.key: $(BOXFISH_DOF_FLOW)/power.tcl $(BOXFISH_DOF_BUILD)/5_scan.odb boxfish-dof-force
	$(boxfish_dof_key)
$(BOXFISH_DOF_BUILD)/6_power.odb: $(BOXFISH_DOF_BUILD)/6_power.key
	$(call boxfish_dof_stage,$(BOXFISH_DOF_FLOW)/power.tcl)

$(BOXFISH_DOF_BUILD)/7_global_place.key: $(BOXFISH_DOF_FLOW)/global_place.tcl $(BOXFISH_DOF_BUILD)/6_power.odb boxfish-dof-force
	$(boxfish_dof_key)
$(BOXFISH_DOF_BUILD)/7_global_place.odb: $(BOXFISH_DOF_BUILD)/7_global_place.key
	$(call boxfish_dof_stage,$(BOXFISH_DOF_FLOW)/global_place.tcl)

$(BOXFISH_DOF_BUILD)/8_detail_place.key: $(BOXFISH_DOF_FLOW)/detail_place.tcl $(BOXFISH_DOF_FLOW)/block_antennas.tcl flow/common/scan_stitch.tcl flow/common/test_free.tcl $(BOXFISH_DOF_BUILD)/7_global_place.odb boxfish-dof-force
	$(boxfish_dof_key)
$(BOXFISH_DOF_BUILD)/8_detail_place.odb: $(BOXFISH_DOF_BUILD)/8_detail_place.key
	$(call boxfish_dof_stage,$(BOXFISH_DOF_FLOW)/detail_place.tcl)

# Clock tree, routing and the final database, on BACK_THREADS, with the stage scripts shared with the tile
BOXFISH_DOF_BACK = $(BOXFISH_DOF_FLOW)/session.tcl $(BOXFISH_DOF_FLOW)/block_antennas.tcl $(BOXFISH_DOF_FLOW)/layers.tcl flow/common/test_free.tcl $(BOXFISH_DOF_TILE_VIEWS) $(BOXFISH_DOF_FUNC_SDC)
BOXFISH_DOF_STAGE_ENV = $(BOXFISH_DOF_ENV) PDK_ROOT=$(PDK_ROOT)
$(BOXFISH_DOF_BUILD)/keys/cts: $(BOXFISH_DOF_BUILD)/8_detail_place.odb flow/common/cts.tcl flow/common/clock_figures.tcl \
    $(BOXFISH_DOF_FLOW)/clock_macros.tcl $(BOXFISH_DOF_FLOW)/clock_balance.tcl $(BOXFISH_DOF_TILE_INSERTION) $(BOXFISH_DOF_BACK) stage-key-force
	$(call stage_key,$(BACK_THREADS))
$(BOXFISH_DOF_BUILD)/9_cts.odb: $(BOXFISH_DOF_BUILD)/keys/cts
	$(call run_stage,flow/common/cts.tcl,$(BOXFISH_DOF_BUILD)/8_detail_place.odb,$@,$(BOXFISH_DOF_STAGE_ENV),$(BACK_THREADS))

$(BOXFISH_DOF_BUILD)/keys/global_route: $(BOXFISH_DOF_BUILD)/9_cts.odb flow/common/global_route.tcl $(BOXFISH_DOF_BACK) stage-key-force
	$(call stage_key,$(BACK_THREADS))
$(BOXFISH_DOF_BUILD)/10_global_route.odb: $(BOXFISH_DOF_BUILD)/keys/global_route
	$(call run_stage,flow/common/global_route.tcl,$(BOXFISH_DOF_BUILD)/9_cts.odb,$@,$(BOXFISH_DOF_STAGE_ENV),$(BACK_THREADS))

$(BOXFISH_DOF_BUILD)/keys/detail_route: $(BOXFISH_DOF_BUILD)/10_global_route.odb flow/common/detail_route.tcl $(BOXFISH_DOF_BACK) stage-key-force
	$(call stage_key,$(BACK_THREADS))
$(BOXFISH_DOF_BUILD)/11_detail_route.odb: $(BOXFISH_DOF_BUILD)/keys/detail_route
	$(call run_stage,flow/common/detail_route.tcl,$(BOXFISH_DOF_BUILD)/10_global_route.odb,$@,$(BOXFISH_DOF_STAGE_ENV),$(BACK_THREADS))

$(BOXFISH_DOF_BUILD)/keys/antenna: $(BOXFISH_DOF_BUILD)/11_detail_route.odb flow/common/antenna_eco.tcl $(BOXFISH_DOF_BACK) stage-key-force
	$(call stage_key,$(BACK_THREADS))
$(BOXFISH_DOF_BUILD)/11_antenna.odb: $(BOXFISH_DOF_BUILD)/keys/antenna
	$(call run_stage,flow/common/antenna_eco.tcl,$(BOXFISH_DOF_BUILD)/11_detail_route.odb,$@,$(BOXFISH_DOF_STAGE_ENV),$(BACK_THREADS))

# Repair on extracted parasitics, then route again
$(BOXFISH_DOF_BUILD)/keys/eco: $(BOXFISH_DOF_BUILD)/11_antenna.odb flow/common/eco.tcl flow/common/eco_clocks.tcl \
    $(BOXFISH_DOF_FLOW)/clock_eco.tcl $(BOXFISH_DOF_FLOW)/clock_eco_session.tcl $(BOXFISH_DOF_FLOW)/clock_balance.tcl \
    $(BOXFISH_DOF_TILE_INSERTION) $(BOXFISH_DOF_BACK) stage-key-force
	$(call stage_key,$(BACK_THREADS))
$(BOXFISH_DOF_BUILD)/11_eco.odb: $(BOXFISH_DOF_BUILD)/keys/eco
	$(call run_stage,flow/common/eco.tcl,$(BOXFISH_DOF_BUILD)/11_antenna.odb,$@,$(BOXFISH_DOF_STAGE_ENV),$(BACK_THREADS))

# Drivers for the slew and load misses that the repair stage leaves, and larger buffers on slow setup paths
$(BOXFISH_DOF_BUILD)/keys/electrical: $(BOXFISH_DOF_BUILD)/11_eco.odb flow/common/electrical_eco.tcl $(BOXFISH_DOF_BACK) stage-key-force
	$(call stage_key,$(BACK_THREADS))
$(BOXFISH_DOF_BUILD)/11_electrical.odb: $(BOXFISH_DOF_BUILD)/keys/electrical
	$(call run_stage,flow/common/electrical_eco.tcl,$(BOXFISH_DOF_BUILD)/11_eco.odb,$@,$(BOXFISH_DOF_STAGE_ENV),$(BACK_THREADS))

$(BOXFISH_DOF_BUILD)/keys/final: $(BOXFISH_DOF_BUILD)/11_electrical.odb flow/common/final.tcl $(BOXFISH_DOF_BACK) stage-key-force
	$(call stage_key,$(BACK_THREADS))
$(BOXFISH_DOF_BUILD)/12_final.odb: $(BOXFISH_DOF_BUILD)/keys/final
	$(call run_stage,flow/common/final.tcl,$(BOXFISH_DOF_BUILD)/11_electrical.odb,$@,$(BOXFISH_DOF_STAGE_ENV),$(BACK_THREADS))
$(BOXFISH_DOF_BUILD)/boxfish_dof.v $(BOXFISH_DOF_BUILD)/boxfish_dof.spef $(BOXFISH_DOF_BUILD)/boxfish_dof.def: $(BOXFISH_DOF_BUILD)/12_final.odb

# GDS with the kit's cells and line buffers and the tile's own layout
BOXFISH_DOF_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
$(BOXFISH_DOF_BUILD)/keys/gds: $(BOXFISH_DOF_BUILD)/boxfish_dof.def $(TILE_BUILD)/dof_tile.gds $(BOXFISH_DOF_TILE_LEF) flow/common/gds.mk stage-key-force
	$(call stage_key,gds)
$(BOXFISH_DOF_BUILD)/boxfish_dof.gds: $(BOXFISH_DOF_BUILD)/keys/gds
	$(call stream_gds,boxfish_dof,$(BOXFISH_DOF_BUILD),$(KIT)/gds/sg13g2_stdcell.gds $(BOXFISH_DOF_SRAM)/gds/RM_IHPSG13_1P_1024x64_c2_bm_bist.gds $(TILE_BUILD)/dof_tile.gds,$(BOXFISH_DOF_SRAM)/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef $(BOXFISH_DOF_TILE_LEF))

# Parasitics of each corner: the nominal extraction with its capacitance scaled as sign-off scales it
BOXFISH_DOF_SPEFS = $(foreach corner,slow typ fast,$(BOXFISH_DOF_BUILD)/boxfish_dof_$(corner).spef)
$(BOXFISH_DOF_SPEFS): $(BOXFISH_DOF_BUILD)/boxfish_dof_%.spef: $(BOXFISH_DOF_BUILD)/boxfish_dof.spef flow/common/spef_corner.py
	python3 flow/common/spef_corner.py --nominal $< --corner $* --out $@

# Views of the routed top, one corner a session, each on its corner's parasitics
$(BOXFISH_DOF_BUILD)/keys/views: $(BOXFISH_DOF_BUILD)/12_final.odb $(BOXFISH_DOF_SPEFS) $(BOXFISH_DOF_FLOW)/views.tcl \
    $(BOXFISH_DOF_FLOW)/liberty.tcl flow/common/liberty_view.py flow/common/liberty_clock_tree.py $(BOXFISH_DOF_TILE_VIEWS) \
    $(BOXFISH_DOF_FUNC_SDC) $(BOXFISH_DOF_SHIFT_SDC) stage-key-force
	$(call stage_key,$(THREADS))
BOXFISH_DOF_VIEWS = $(BOXFISH_DOF_BUILD)/boxfish_dof.lef $(foreach corner,slow typ fast,$(BOXFISH_DOF_BUILD)/boxfish_dof_$(corner).lib) \
    $(foreach mode,func shift,$(BOXFISH_DOF_BUILD)/boxfish_dof_$(mode).sdc)
$(BOXFISH_DOF_BUILD)/boxfish_dof.lef: $(BOXFISH_DOF_BUILD)/keys/views
	$(call run_stage,$(BOXFISH_DOF_FLOW)/views.tcl,$(BOXFISH_DOF_BUILD)/12_final.odb,$@,$(BOXFISH_DOF_STAGE_ENV) CORNER=slow)
$(BOXFISH_DOF_BUILD)/boxfish_dof_%.lib: $(BOXFISH_DOF_BUILD)/keys/views
	$(call run_stage,$(BOXFISH_DOF_FLOW)/views.tcl,$(BOXFISH_DOF_BUILD)/12_final.odb,$@,$(BOXFISH_DOF_STAGE_ENV) CORNER=$*)
$(BOXFISH_DOF_BUILD)/boxfish_dof_%.sdc: $(BOXFISH_DOF_BUILD)/keys/views
	$(call run_stage,$(BOXFISH_DOF_FLOW)/views.tcl,$(BOXFISH_DOF_BUILD)/12_final.odb,$@,$(BOXFISH_DOF_STAGE_ENV) CORNER=slow SDC=flow/sdc/boxfish_dof_$*.sdc)

# Routing congestion map of the top at global route
$(BOXFISH_DOF_BUILD)/congestion.png: $(BOXFISH_DOF_BUILD)/10_global_route.odb flow/common/congestion.tcl flow/common/congestion_picture.py $(BOXFISH_DOF_FLOW)/layers.tcl
	STAGE_INPUT=$< FLOW_LEVEL=$(BOXFISH_DOF_FLOW) CONGESTION=$(BOXFISH_DOF_BUILD)/reports/congestion.csv QT_QPA_PLATFORM=offscreen \
		openroad -gui -no_init -no_splash -threads $(THREADS) flow/common/congestion.tcl > $(BOXFISH_DOF_BUILD)/logs/congestion.log 2>&1
	SCALE=1 python3 flow/common/congestion_picture.py $(BOXFISH_DOF_BUILD)/reports/congestion.csv $@

# Layout picture of the routed top
$(BOXFISH_DOF_BUILD)/routed.png: $(BOXFISH_DOF_BUILD)/boxfish_dof.gds flow/common/routed_picture.py
	GDS=$< PICTURE=$@ $(or $(PYTHON_EXE),python3) flow/common/routed_picture.py

# Placed timing: setup at the slow corner, hold at the fast corner, each corner and mode in a session of its own
$(BOXFISH_DOF_BUILD)/timing.key: $(BOXFISH_DOF_FLOW)/report.tcl $(BOXFISH_DOF_FUNC_SDC) $(BOXFISH_DOF_SHIFT_SDC) \
    $(BOXFISH_DOF_BUILD)/8_detail_place.odb boxfish-dof-force
	$(boxfish_dof_key)
$(BOXFISH_DOF_BUILD)/timing.txt: $(BOXFISH_DOF_BUILD)/timing.key
	@mkdir -p $(BOXFISH_DOF_BUILD)/logs
	@rm -f $@.new
	@failed=0; for mode in func shift; do for corner in slow fast; do \
	    echo "boxfish_dof: timing $$mode $$corner"; \
	    $(BOXFISH_DOF_ENV) SDC=flow/sdc/boxfish_dof_$$mode.sdc STAGE=8_detail_place CORNER=$$corner \
	        $(BOXFISH_DOF_OPENROAD) $(BOXFISH_DOF_FLOW)/report.tcl > $(BOXFISH_DOF_BUILD)/logs/timing.$$mode.$$corner.log 2>&1 || failed=1; \
	    grep -E "^$$mode $$corner:|ERROR" $(BOXFISH_DOF_BUILD)/logs/timing.$$mode.$$corner.log | tee -a $@.new; \
	done; done; \
	if [ $$failed = 1 ]; then echo "boxfish_dof: timing report failed, see $(BOXFISH_DOF_BUILD)/logs/timing.*.log"; exit 1; fi
	@mv $@.new $@

# Placed checks shared with the tile: utilization, timing, unconstrained endpoints, macros and supplies
$(BOXFISH_DOF_BUILD)/checks.key: $(BOXFISH_DOF_FLOW)/checks.tcl flow/common/placed_checks.tcl $(BOXFISH_DOF_FUNC_SDC) \
    $(BOXFISH_DOF_BUILD)/8_detail_place.odb boxfish-dof-force
	$(boxfish_dof_key)
$(BOXFISH_DOF_BUILD)/reports/checks.figures: $(BOXFISH_DOF_BUILD)/checks.key
	@echo "boxfish_dof: placed checks"
	@mkdir -p $(BOXFISH_DOF_BUILD)/logs
	@$(BOXFISH_DOF_ENV) STAGE_INPUT=$(BOXFISH_DOF_BUILD)/8_detail_place.odb STAGE_OUTPUT=$(BOXFISH_DOF_BUILD)/checks \
	    REPORTS=$(BOXFISH_DOF_BUILD)/reports $(BOXFISH_DOF_OPENROAD) $(BOXFISH_DOF_FLOW)/checks.tcl 2>&1 \
	    | tee $(BOXFISH_DOF_BUILD)/logs/checks.log | { grep --line-buffered -E '^checks: |ERROR|^Error' || true; }
	@test -f $@

# Layout picture of the placed top, cells coloured by unit
$(BOXFISH_DOF_BUILD)/placed.key: $(BOXFISH_DOF_FLOW)/picture.tcl $(BOXFISH_DOF_FLOW)/picture.py \
    $(BOXFISH_DOF_BUILD)/8_detail_place.odb boxfish-dof-force
	$(boxfish_dof_key)
$(BOXFISH_DOF_BUILD)/placed.png: $(BOXFISH_DOF_BUILD)/placed.key
	@echo "boxfish_dof: picture"
	@BUILD=$(BOXFISH_DOF_BUILD) STAGE=8_detail_place PICTURE=$@ $(BOXFISH_DOF_OPENROAD) $(BOXFISH_DOF_FLOW)/picture.tcl \
	    > $(BOXFISH_DOF_BUILD)/logs/picture.log 2>&1
	@$(BOXFISH_DOF_KLAYOUT_PYTHON) $(BOXFISH_DOF_FLOW)/picture.py $@.boxes $@

# Top synthesis, with the tile as a black box
boxfish_dof-synth: $(BOXFISH_DOF_BUILD)/1_synth.v
# Top floorplan with its macros and pins placed
boxfish_dof-floorplan: $(BOXFISH_DOF_BUILD)/4_pins.odb
# Top through detailed placement, where the flow ends for now
boxfish_dof-place: $(BOXFISH_DOF_BUILD)/8_detail_place.odb
# Top placed timing in both modes at the slow and fast corners, and its layout picture
boxfish_dof-report: $(BOXFISH_DOF_BUILD)/timing.txt $(BOXFISH_DOF_BUILD)/placed.png
# Top clock tree and global route
boxfish_dof-groute: $(BOXFISH_DOF_BUILD)/10_global_route.odb
# Routed and extracted top with its netlist
boxfish_dof-route: $(BOXFISH_DOF_BUILD)/12_final.odb
# Hand-off views of the top: GDS, LEF, Liberty at three corners, netlist, SPEF and SDC
boxfish_dof-views: $(BOXFISH_DOF_VIEWS) $(BOXFISH_DOF_BUILD)/boxfish_dof.gds $(BOXFISH_DOF_BUILD)/boxfish_dof.v $(BOXFISH_DOF_BUILD)/boxfish_dof.spef $(BOXFISH_DOF_SPEFS)
# Layout picture of the routed top and its congestion map at global route
boxfish_dof-routed-picture: $(BOXFISH_DOF_BUILD)/routed.png $(BOXFISH_DOF_BUILD)/congestion.png
# Top placed design held to the shared placement checks
boxfish_dof-check: $(BOXFISH_DOF_BUILD)/reports/checks.figures

.PHONY: boxfish_dof-synth boxfish_dof-floorplan boxfish_dof-place boxfish_dof-report boxfish_dof-groute boxfish_dof-route boxfish_dof-views boxfish_dof-routed-picture boxfish_dof-check

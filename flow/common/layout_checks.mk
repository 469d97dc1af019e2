# Layout checks beyond the sign-off command

TILE_BUILD ?= build/dof_tile
TOP_BUILD ?= $(or $(BOXFISH_DOF_BUILD),build/boxfish_dof)
LAYOUT_SIGNOFF ?= build/signoff
LAYOUT_SRAM = RM_IHPSG13_1P_1024x64_c2_bm_bist
LAYOUT_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
LAYOUT_OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
LAYOUT_STA = sta -no_init -no_splash -threads $(THREADS) -exit
LAYOUT_CORNERS = slow fast

# Final files of both levels, from the sign-off runs, whose parasitics are extracted for each corner, or with LAYOUT_SOURCE=flow from the flow
LAYOUT_SOURCE ?= signoff
LAYOUT_TILE_DB ?= $(TILE_BUILD)/12_final.odb
LAYOUT_TOP_DB ?= $(TOP_BUILD)/12_final.odb
LAYOUT_TOP_GDS ?= $(TOP_BUILD)/boxfish_dof.gds
ifeq ($(LAYOUT_SOURCE),signoff)
LAYOUT_TILE_NETLIST = $(LAYOUT_SIGNOFF)/dof_tile/layout/final.v
LAYOUT_TOP_NETLIST = $(LAYOUT_SIGNOFF)/boxfish_dof/layout/final.v
LAYOUT_TILE_SPEF_slow = $(LAYOUT_SIGNOFF)/dof_tile/parasitics/slow_1p08V_125C.spef
LAYOUT_TILE_SPEF_fast = $(LAYOUT_SIGNOFF)/dof_tile/parasitics/fast_1p32V_m40C.spef
LAYOUT_TOP_SPEF_slow = $(LAYOUT_SIGNOFF)/boxfish_dof/parasitics/slow_1p08V_125C.spef
LAYOUT_TOP_SPEF_fast = $(LAYOUT_SIGNOFF)/boxfish_dof/parasitics/fast_1p32V_m40C.spef
else
LAYOUT_TILE_NETLIST ?= $(TILE_BUILD)/dof_tile.v
LAYOUT_TOP_NETLIST ?= $(TOP_BUILD)/boxfish_dof.v
LAYOUT_TILE_SPEF_slow ?= $(TILE_BUILD)/dof_tile_slow.spef
LAYOUT_TILE_SPEF_fast ?= $(TILE_BUILD)/dof_tile_fast.spef
LAYOUT_TOP_SPEF_slow ?= $(TOP_BUILD)/boxfish_dof_slow.spef
LAYOUT_TOP_SPEF_fast ?= $(TOP_BUILD)/boxfish_dof_fast.spef
endif
LAYOUT_SPEFS = $(foreach corner,$(LAYOUT_CORNERS),$(LAYOUT_TILE_SPEF_$(corner)) $(LAYOUT_TOP_SPEF_$(corner)))

# Flat timing sessions, one for each mode of the top's constraints and each corner
FLAT_MODES = func shift
FLAT_HIERARCHY ?=
flat_session = FLAT_DESIGN=boxfish_dof FLAT_TILES="u_tile_0 u_tile_1 u_tile_2 u_tile_3" FLAT_MACROS=$(LAYOUT_SRAM) \
	FLAT_TOP_NETLIST=$(LAYOUT_TOP_NETLIST) FLAT_TILE_NETLIST=$(LAYOUT_TILE_NETLIST) \
	FLAT_TOP_SPEF=$(LAYOUT_TOP_SPEF_$(2)) FLAT_TILE_SPEF=$(LAYOUT_TILE_SPEF_$(2)) \
	FLAT_SDC=flow/sdc/boxfish_dof_$(1).sdc FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORT=$(TOP_BUILD)/reports/flat_timing.$(1).$(2).rpt \
	$(LAYOUT_STA) scripts/flat_timing.tcl 2>&1 | tee $(TOP_BUILD)/logs/flat_timing.$(1).$(2).log \
	| { grep --line-buffered -E '^(flat_timing|figure)' || true; }

# Flat setup and hold of the top with its four tiles at the slow and fast corners, beside the levels' figures of FLAT_HIERARCHY
flat-timing: $(LAYOUT_TOP_NETLIST) $(LAYOUT_TILE_NETLIST) $(LAYOUT_SPEFS) $(foreach mode,$(FLAT_MODES),flow/sdc/boxfish_dof_$(mode).sdc)
	@mkdir -p $(TOP_BUILD)/reports $(TOP_BUILD)/logs
	@rm -f $(TOP_BUILD)/reports/flat_timing.*
	@# A session that fails writes its reason into its report, and the table judges every report.
	@$(foreach mode,$(FLAT_MODES),$(foreach corner,$(LAYOUT_CORNERS),$(call flat_session,$(mode),$(corner)) || true;))
	python3 scripts/layout_checks/flat_table.py --reports $(TOP_BUILD)/reports --modes "$(FLAT_MODES)" \
		--corners "$(LAYOUT_CORNERS)" $(if $(FLAT_HIERARCHY),--hierarchy $(FLAT_HIERARCHY)) --out $(TOP_BUILD)/reports/flat_timing.rpt

# Slice registers of the tile at R = 3
SLICES_COUNT ?= 908
SLICES_LIST ?= $(TILE_BUILD)/reports/slices.txt

# Slice list, written by the slice placement stage
$(TILE_BUILD)/reports/slices.txt: $(TILE_BUILD)/6_slices.odb

# Slice registers of the routed tile at their listed place and orientation, still locked
dof_tile-slices-check: $(LAYOUT_TILE_DB) $(SLICES_LIST)
	@mkdir -p $(TILE_BUILD)/reports $(TILE_BUILD)/logs
	SLICES_DB=$(LAYOUT_TILE_DB) SLICES_LIST=$(SLICES_LIST) SLICES_COUNT=$(SLICES_COUNT) SLICES_PATTERN='^u_(gather|normalize)_[yck]\.' \
		SLICES_REPORT=$(TILE_BUILD)/reports/slices_check.rpt $(LAYOUT_OPENROAD) scripts/check_slices.tcl 2>&1 \
		| tee $(TILE_BUILD)/logs/slices_check.log | { grep --line-buffered -E '^(slices|problem)' || true; }

# Clock report sessions, the top's with the insertion delay from the tile's report
clock_session = CLOCK_LEVEL=$(1) CLOCK_CORNER=$(2) CLOCK_DB=$(3) CLOCK_SPEF=$(4) CLOCK_SDC=flow/sdc/$(1)_func.sdc \
	CLOCK_REPORT=$(5)/reports/clock_report.$(2).rpt $(6) $(LAYOUT_OPENROAD) scripts/clock_report.tcl 2>&1 \
	| tee $(5)/logs/clock_report.$(2).log | { grep --line-buffered -E '^clock_report' || true; }
# The tile's clock pin is driven as the top's tile lines drive it, so that its insertion delay is the one the top sees
LAYOUT_CLOCK_TILE = CLOCK_MACROS="" CLOCK_LIBS="" CLOCK_MACRO_PINS="" CLOCK_INSERTION="" CLOCK_BLOCK="" CLOCK_DRIVE_CELL=sg13g2_buf_16
LAYOUT_CLOCK_TOP = CLOCK_MACROS=$(LAYOUT_SRAM) CLOCK_LIBS=$(TILE_BUILD)/dof_tile_$(1).lib CLOCK_BLOCK=dof_tile \
	CLOCK_MACRO_PINS="sram $(LAYOUT_SRAM)/A_CLK 16 tile dof_tile/clk_core 4" CLOCK_INSERTION=$(TILE_BUILD)/reports/clock_report.$(1).rpt \
	CLOCK_BRANCHES="$(LAYOUT_TOP_BRANCHES)"
# Branches of the top's tree: the four layer columns, the east region, and the spine's shared control
LAYOUT_TOP_BRANCHES = layer0 *g_layer?0?* layer1 *g_layer?1?* layer2 *g_layer?2?* layer3 *g_layer?3?* \
	east u_compositor* east u_output* spine *

# Utilization, clock latency and skew of both levels at the slow and fast corners, and the tile's insertion delay
clock-report: $(LAYOUT_TILE_DB) $(LAYOUT_TOP_DB) $(LAYOUT_SPEFS) $(foreach corner,$(LAYOUT_CORNERS),$(TILE_BUILD)/dof_tile_$(corner).lib)
	@mkdir -p $(TILE_BUILD)/reports $(TILE_BUILD)/logs $(TOP_BUILD)/reports $(TOP_BUILD)/logs
	@rm -f $(TILE_BUILD)/reports/clock_report.* $(TOP_BUILD)/reports/clock_report.*
	@# A session that fails writes its reason into its report, and the table judges every report.
	@$(foreach corner,$(LAYOUT_CORNERS),$(call clock_session,dof_tile,$(corner),$(LAYOUT_TILE_DB),$(LAYOUT_TILE_SPEF_$(corner)),$(TILE_BUILD),$(LAYOUT_CLOCK_TILE)) || true;)
	@$(foreach corner,$(LAYOUT_CORNERS),$(call clock_session,boxfish_dof,$(corner),$(LAYOUT_TOP_DB),$(LAYOUT_TOP_SPEF_$(corner)),$(TOP_BUILD),$(call LAYOUT_CLOCK_TOP,$(corner))) || true;)
	python3 scripts/layout_checks/clock_table.py --out $(TOP_BUILD)/reports/clock_report.rpt \
		$(foreach corner,$(LAYOUT_CORNERS),$(TILE_BUILD)/reports/clock_report.$(corner).rpt $(TOP_BUILD)/reports/clock_report.$(corner).rpt)

# Static IR drop of the tile and the top from their sign-off runs, added per rail against 3% of 1.2 V
ir-sum: $(LAYOUT_SIGNOFF)/dof_tile/report.json $(LAYOUT_SIGNOFF)/boxfish_dof/report.json
	@mkdir -p $(TOP_BUILD)/reports
	python3 scripts/ir_sum.py --tile $(LAYOUT_SIGNOFF)/dof_tile/report.json --top $(LAYOUT_SIGNOFF)/boxfish_dof/report.json \
		--nets "VDD VSS" --supply 1.2 --limit 3.0 --out $(TOP_BUILD)/reports/ir_sum.rpt

# TopMetal2 spacing beside lines wider than 5 um in the top's GDS (the kit's rule TM2.bR)
tm2-spacing: $(LAYOUT_TOP_GDS)
	@mkdir -p $(TOP_BUILD)/reports
	$(LAYOUT_KLAYOUT_PYTHON) scripts/tm2_spacing.py $(LAYOUT_TOP_GDS) --cell boxfish_dof --out $(TOP_BUILD)/reports/tm2_spacing.rpt

# Floorplan and scan targets of the placed top
boxfish_dof-floorplan-check: $(TOP_BUILD)/8_detail_place.odb
	@mkdir -p $(TOP_BUILD)/reports
	CHECK_DB=$< $(LAYOUT_OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(TOP_BUILD)/reports/floorplan_check.rpt

# Self-test of the floorplan check on bad copies of the placed top, such as one with two layer buses swapped
boxfish_dof-floorplan-check-selftest: $(TOP_BUILD)/8_detail_place.odb
	THREADS=$(THREADS) scripts/layout_checks/floorplan_selftest.sh build/layoutchecks/floorplan_boxfish_dof boxfish_dof $<

# Every layout check of both levels (make -k runs the rest after a failure)
layout-checks: dof_tile-slices-check flat-timing clock-report ir-sum tm2-spacing dof_tile-check boxfish_dof-floorplan-check \
	boxfish_dof-floorplan-check-selftest dof_tile-antenna-strict boxfish_dof-antenna-strict

# Self-tests of the layout checks on small cases, in which every bad input must fail
layout-checks-selftest:
	THREADS=$(THREADS) scripts/layout_checks/selftest.sh build/layoutchecks/selftest

.PHONY: flat-timing dof_tile-slices-check clock-report ir-sum tm2-spacing layout-checks layout-checks-selftest \
	boxfish_dof-floorplan-check boxfish_dof-floorplan-check-selftest

# Simulation checks of both levels

TILE_BUILD ?= build/dof_tile
TOP_BUILD ?= $(or $(BOXFISH_DOF_BUILD),build/boxfish_dof)
TILE_FINAL_NETLIST ?= $(TILE_BUILD)/dof_tile.v
TOP_FINAL_NETLIST ?= $(TOP_BUILD)/boxfish_dof.v
TILE_SCAN_REPORT ?= $(TILE_BUILD)/reports/scan_chains.txt
TOP_SCAN_REPORT ?= $(TOP_BUILD)/reports/scan_chains.txt
SIM_CHECKS_BUILD ?= build/sim_checks
SCAN_SHIFT_SEED ?= 1

SCAN_SHIFT = python3 scripts/scan_shift/scan_shift.py --seed $(SCAN_SHIFT_SEED)
SCAN_SHIFT_FILES = scripts/scan_shift/scan_shift.py scripts/scan_shift/netlist.py \
	scripts/scan_shift/scan_shift_tb.sv scripts/scan_shift/delayed_flops.v
RESET_X = python3 scripts/reset_x/reset_x.py
RESET_X_FILES = scripts/reset_x/reset_x.py scripts/reset_x/reset_x_tb.sv scripts/scan_shift/netlist.py \
	scripts/scan_shift/delayed_flops.v

# Every simulation check and its self-test
sim-checks: dof_tile-scan-shift boxfish_dof-scan-shift scan-shift-selftest reset-x boxfish_dof-reset-x reset-x-selftest
	@echo "sim-checks: every check passed"

# Scan shift through both chains of the tile's final netlist
dof_tile-scan-shift: $(TILE_FINAL_NETLIST) $(SCAN_SHIFT_FILES)
	@mkdir -p $(SIM_CHECKS_BUILD)
	$(SCAN_SHIFT) --level dof_tile --netlist $(TILE_FINAL_NETLIST) --report $(TILE_SCAN_REPORT) \
		--work $(SIM_CHECKS_BUILD)/$@ 2>&1 | tee $(SIM_CHECKS_BUILD)/$@.log

# Scan shift through the twelve chains of the top's final netlist with its four tiles
boxfish_dof-scan-shift: $(TOP_FINAL_NETLIST) $(TILE_FINAL_NETLIST) $(SCAN_SHIFT_FILES)
	@mkdir -p $(SIM_CHECKS_BUILD)
	$(SCAN_SHIFT) --level boxfish_dof --netlist $(TOP_FINAL_NETLIST) --report $(TOP_SCAN_REPORT) \
		--tile-netlist $(TILE_FINAL_NETLIST) --tile-report $(TILE_SCAN_REPORT) \
		--work $(SIM_CHECKS_BUILD)/$@ 2>&1 | tee $(SIM_CHECKS_BUILD)/$@.log

# Scan shift on two broken copies of the tile's netlist, which must both fail
scan-shift-selftest: $(TILE_FINAL_NETLIST) $(SCAN_SHIFT_FILES)
	@mkdir -p $(SIM_CHECKS_BUILD)
	$(SCAN_SHIFT) --level dof_tile --netlist $(TILE_FINAL_NETLIST) --report $(TILE_SCAN_REPORT) \
		--work $(SIM_CHECKS_BUILD)/$@ --selftest 2>&1 | tee $(SIM_CHECKS_BUILD)/$@.log

# No unknown control output during and after reset, on the top's RTL
reset-x: $(RESET_X_FILES)
	@mkdir -p $(SIM_CHECKS_BUILD)
	$(RESET_X) --work $(SIM_CHECKS_BUILD)/$@ 2>&1 | tee $(SIM_CHECKS_BUILD)/$@.log

# No unknown control output during and after reset, on the final netlists of the top and the tile
boxfish_dof-reset-x: $(TOP_FINAL_NETLIST) $(TILE_FINAL_NETLIST) $(RESET_X_FILES)
	@mkdir -p $(SIM_CHECKS_BUILD)
	$(RESET_X) --netlist $(TOP_FINAL_NETLIST) --tile-netlist $(TILE_FINAL_NETLIST) \
		--work $(SIM_CHECKS_BUILD)/$@ 2>&1 | tee $(SIM_CHECKS_BUILD)/$@.log

# Reset check on a copy of the RTL with one control register's reset taken out, which must fail
reset-x-selftest: $(RESET_X_FILES)
	@mkdir -p $(SIM_CHECKS_BUILD)
	$(RESET_X) --work $(SIM_CHECKS_BUILD)/$@ --selftest 2>&1 | tee $(SIM_CHECKS_BUILD)/$@.log

.PHONY: sim-checks dof_tile-scan-shift boxfish_dof-scan-shift scan-shift-selftest reset-x boxfish_dof-reset-x reset-x-selftest

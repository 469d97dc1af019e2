# Hand-off views of both levels and the slice placement alone

HANDOFF_FOLDER ?= build/handoff
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_TOP_BUILD = $(or $(BOXFISH_DOF_BUILD),build/boxfish_dof)

# Run named in each manifest, by default the level's last row of runs/runs.csv
HANDOFF_RUN_dof_tile ?=
HANDOFF_RUN_boxfish_dof ?=

# Gather one level's views and write its manifest (level, build folder)
handoff_gather = python3 scripts/handoff/gather.py --level $(1) --build $(2) --signoff $(HANDOFF_SIGNOFF) \
	--runs runs/runs.csv --run '$(HANDOFF_RUN_$(1))' --out $(HANDOFF_FOLDER)/$(1)

# Corners of each level's Liberty views
HANDOFF_CORNERS_dof_tile = slow typ fast
HANDOFF_CORNERS_boxfish_dof = slow typ fast

# Ports whose Liberty arcs the read-back compares with the routed database
HANDOFF_INPUTS_dof_tile = col_taps[0] col_taps[149] col_rows[4] col_valid col_sof col_pad cfg_we cfg_addr[0] cfg_wdata[23] rst_n scan_in[1]
HANDOFF_OUTPUTS_dof_tile = px_data[0] px_data[30] px_depth[0] px_depth[23] px_valid px_sof px_eol scan_out[0]
HANDOFF_INPUTS_boxfish_dof = l0_data[0] l0_valid l1_cfg l2_eol l3_data[29] l3_sof rst_n scan_in[11]
HANDOFF_OUTPUTS_boxfish_dof = o_data[0] o_data[29] o_valid o_sof o_err l0_ready l3_ready scan_out[0]

# Libraries of the cells inside each level, for the routed database's timing sessions
HANDOFF_LIBS_dof_tile =
HANDOFF_LIBS_boxfish_dof = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_%SRAM%.lib \
	$(HANDOFF_FOLDER)/dof_tile/dof_tile_%CORNER%.lib

# Port drive under which each level's timing model was written: both without the SDC's driving cell
HANDOFF_MODEL_DRIVE_dof_tile = none
HANDOFF_MODEL_DRIVE_boxfish_dof = none

# Input checks of each level's timing model, timed with the derates and setup at the input slew that its views
# state
HANDOFF_MODEL_CHECKS_dof_tile = derated --model-slew 0.4
HANDOFF_MODEL_CHECKS_boxfish_dof = derated --model-slew 0.4

# Read back one level (level, build folder, report folder)
handoff_readback = THREADS=$(THREADS) KLAYOUT_PYTHON=$(HANDOFF_KLAYOUT_PYTHON) scripts/handoff/readback.sh \
	--level $(1) --views $(HANDOFF_FOLDER)/$(1) --database $(2)/12_final.odb --corners "$(HANDOFF_CORNERS_$(1))" \
	--inputs "$(HANDOFF_INPUTS_$(1))" --outputs "$(HANDOFF_OUTPUTS_$(1))" --libs "$(HANDOFF_LIBS_$(1))" \
	--model-drive $(HANDOFF_MODEL_DRIVE_$(1)) --model-checks $(HANDOFF_MODEL_CHECKS_$(1)) --out $(3)

# GDS, LEF, Liberty, netlists, SPEF and SDC of both levels with their manifests, read back
handoff: handoff-check

# GDS, LEF, Liberty, netlists, SPEF and SDC of both levels with their manifests, without the read-back
handoff-files: dof_tile-views boxfish_dof-views
	@rm -rf $(HANDOFF_FOLDER)/dof_tile $(HANDOFF_FOLDER)/boxfish_dof
	$(call handoff_gather,dof_tile,$(TILE_BUILD))
	$(call handoff_gather,boxfish_dof,$(HANDOFF_TOP_BUILD))

# Hand-off views of both levels read back as chip integration reads them, against the GDS and the routed database
handoff-check: handoff-files
	@rm -rf $(HANDOFF_FOLDER)/readback
	@status=0; \
	$(call handoff_readback,dof_tile,$(TILE_BUILD),$(HANDOFF_FOLDER)/readback/dof_tile) || status=1; \
	$(call handoff_readback,boxfish_dof,$(HANDOFF_TOP_BUILD),$(HANDOFF_FOLDER)/readback/boxfish_dof) || status=1; \
	exit $$status

# Read-back of the tile's views with a renamed pin, a shifted insertion delay and other bad inputs, and of the top's
# views with input checks timed without the derates, each of which must fail
handoff-check-selftest: handoff-files
	THREADS=$(THREADS) KLAYOUT_PYTHON=$(HANDOFF_KLAYOUT_PYTHON) scripts/handoff/selftest.sh \
		--views $(HANDOFF_FOLDER)/dof_tile --database $(TILE_BUILD)/12_final.odb \
		--top-views $(HANDOFF_FOLDER)/boxfish_dof --top-database $(HANDOFF_TOP_BUILD)/12_final.odb \
		--top-model $(HANDOFF_TOP_BUILD)/boxfish_dof_slow.model.lib --top-checks "$(HANDOFF_MODEL_CHECKS_boxfish_dof)" \
		--top-libs "$(HANDOFF_LIBS_boxfish_dof)" --out build/handoff_selftest

# Placed tile database that the slice placement reads alone, and its output, with the slice list written beside it
SLICES_INPUT ?= $(TILE_BUILD)/5_pdn.odb
SLICES_OUTPUT ?= build/slices/6_slices.odb

# Slice placement alone on SLICES_INPUT, written to SLICES_OUTPUT and its folder's slices.txt
dof_tile-slices-place: $(SLICES_INPUT)
	@mkdir -p $(dir $(SLICES_OUTPUT))
	@rm -f $(SLICES_OUTPUT) $(dir $(SLICES_OUTPUT))slices.txt
	$(TILE_ENV) REPORTS=$(dir $(SLICES_OUTPUT)) STAGE_INPUT=$(SLICES_INPUT) STAGE_OUTPUT=$(SLICES_OUTPUT) \
		openroad -no_init -no_splash -threads $(THREADS) -exit flow/dof_tile/slices.tcl 2>&1 \
		| tee $(SLICES_OUTPUT).log | { grep --line-buffered -E '^slices: |ERROR|^Error' || true; }
	@test -f $(SLICES_OUTPUT) && test -f $(dir $(SLICES_OUTPUT))slices.txt

.PHONY: handoff handoff-files handoff-check handoff-check-selftest dof_tile-slices-place

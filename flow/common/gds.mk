# GDS streaming

# Cells of the SRAM's bit-cell kit, which its LEF defines and its layout does not hold by those names
GDS_ALLOW_EMPTY = RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# Stream a level's DEF with the given cell layouts (level, build folder, layouts, seal)
# The technology file is written beside the DEF, because KLayout reads its LEF paths from the DEF's folder
# and a stream from elsewhere loses the vias with only a warning.
define stream_gds
	@echo "== $(2)/$(1).gds"
	$(or $(PYTHON_EXE),python3) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/sg13g2.lyt \
		--output $(2)/klayout.lyt --lef-files $(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef $(4) \
		--reference-dir $(2) --map-files $(KIT)/sg13g2.map > $(2)/logs/gds.log 2>&1
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(1) -rd in_def=$(2)/$(1).def -rd in_files="$(3)" -rd seal_file= \
		-rd out_file=$(2)/$(1).gds -rd tech_file=$(2)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py >> $(2)/logs/gds.log 2>&1 || { tail -20 $(2)/logs/gds.log; exit 1; }
	@grep -iE "error|missing" $(2)/logs/gds.log && exit 1 || true
	@echo "gds: $(2)/$(1).gds written"
endef

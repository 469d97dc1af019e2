# Flow stages of both levels

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
THREADS ?= 4
# Clock tree and routing stages run on more threads; a stage repeats exactly only at its own count
BACK_THREADS ?= 8
export TMPDIR = /tmp
export FLOW_HOME PDK_ROOT
export FLOW_COMMON = flow/common

# Tools and kit files go into the first key of every level
TOOL_VERSIONS := tools=$(shell { yosys -V; openroad -version; } 2>/dev/null | sha256sum | cut -c1-16)
KIT = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_FILES = $(KIT)/config.mk $(KIT)/setRC.tcl $(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef \
	$(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(KIT)/lib/sg13g2_stdcell_$(corner).lib) \
	$(foreach script,synth.tcl synth_preamble.tcl synth_canonicalize.tcl synth_stdcells.tcl abc_area.script,$(FLOW_HOME)/scripts/$(script))

# Key a stage by the content of its prerequisites and the words given
# The key recipe runs every time but touches the key only on a change, so a fresh checkout reruns nothing.
stage_key = @flow/common/stage_key.sh $@ $(1) -- $(filter-out stage-key-force,$^)

.PHONY: stage-key-force
stage-key-force:

# Run one OpenROAD stage (script, input, output, environment, threads) and show its progress lines
stage_log = $(dir $(3))logs/$(notdir $(3)).log
run_stage = @echo "== $(3)"; mkdir -p $(dir $(3))logs; \
	$(4) STAGE_INPUT=$(2) STAGE_OUTPUT=$(3) openroad -no_init -no_splash -threads $(or $(5),$(THREADS)) -exit $(1) 2>&1 \
	| tee $(stage_log) | { grep --line-buffered -E '^[a-z_]+: |ERROR|^Error' || true; }

# Bench at other gather reaches

BENCH_REACHES ?= 4 5 6
REACH_BUILD ?= build/bench_reach
REACH_JOBS ?= $(THREADS)
REACH_DESIGN = designs/boxfish_dof.json
REACH_RUNS ?= test=cases test=workload test=random,seed=1 test=random,seed=2 test=realign test=realign_lost \
	test=realign_fields test=realign_cuts test=config test=blanking test=reset test=arith

# Models of the kit's SRAM and clock gate cell
# The clock gate is a latch on the cell's Liberty function, the form in which the sign-off bench simulates it.
REACH_MODELS = $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	scripts/reach_bench/clock_gate_cell.sv

# Clock period, RTL and bench files of the top as the sign-off bench reads them
REACH_DESIGN_LIST := $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	print(design["clocks"][0]["period_ns"], *design["files"], *design["bench"]["files"])' $(REACH_DESIGN) 2>/dev/null)
REACH_PERIOD = $(firstword $(REACH_DESIGN_LIST))
REACH_FILES = $(wordlist 2,$(words $(REACH_DESIGN_LIST)),$(REACH_DESIGN_LIST))

# The sign-off bench's Verilator options
REACH_VERILATOR = verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	-Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe --prefix Vbench \
	--top-module boxfish_dof_tb -o bench --x-initial unique --x-assign unique --output-groups 4 \
	--output-split-cfuncs 1000 -Itb -Irtl -I.

# Every bench run on the top at each of BENCH_REACHES, with golden vectors made for that reach
bench-reach:
	@rm -f $(foreach reach,$(BENCH_REACHES),$(REACH_BUILD)/r$(reach)/bench.pass)
	@echo "bench-reach: reaches $(BENCH_REACHES), $(words $(REACH_RUNS)) runs each, $(REACH_JOBS) jobs"
	@status=0; SECONDS=0; \
	$(MAKE) --no-print-directory -k -j $(REACH_JOBS) \
		$(foreach reach,$(BENCH_REACHES),$(REACH_BUILD)/r$(reach)/bench.pass) || status=1; \
	for reach in $(BENCH_REACHES); do \
		if [ -f $(REACH_BUILD)/r$$reach/bench.pass ]; then echo "bench-reach: R $$reach passed"; \
		else echo "bench-reach: R $$reach FAILED"; status=1; fi; \
	done; \
	echo "bench-reach: $${SECONDS} s"; \
	if [ $$status = 0 ]; then echo "bench-reach: every reach passed"; else echo "bench-reach: FAIL"; fi; \
	exit $$status

# Copy the package with the reach set, one line changed
$(REACH_BUILD)/r%/dof_pkg.sv: rtl/dof_pkg.sv
	@mkdir -p $(@D)
	@count=$$(grep -cE '^ *localparam int GATHER_REACH = [0-9]+;' $<) || true; \
	if [ "$$count" != 1 ]; then echo "bench-reach R $*: $< has $$count GATHER_REACH lines, not one"; exit 1; fi
	sed -E 's/^( *localparam int GATHER_REACH = )[0-9]+;/\1$*;/' $< > $@
	@grep -qE '^ *localparam int GATHER_REACH = $*;' $@ || { echo "bench-reach R $*: reach not set in $@"; exit 1; }

# Generate the golden vectors for the reach
$(REACH_BUILD)/r%/cases.log: model/gen_cases.py model/dof_model.py model/stream_model.py
	@mkdir -p $(@D)
	@echo "bench-reach R $*: golden vectors"
	rm -rf $(REACH_BUILD)/r$*/cases
	python3 model/gen_cases.py --reach $* --output $(REACH_BUILD)/r$*/cases > $@

# Verilate the bench with the package copy in place of rtl/dof_pkg.sv
# Each C++ file over 10 MB then moves to the unoptimized classes, as the sign-off bench does with the bench's
# one long function. At -O1 that function takes about half an hour to compile.
$(REACH_BUILD)/r%/obj/Vbench.mk: $(REACH_BUILD)/r%/dof_pkg.sv $(REACH_FILES) $(REACH_MODELS) $(REACH_DESIGN)
	@test -n "$(REACH_PERIOD)" -a -n "$(filter rtl/dof_pkg.sv,$(REACH_FILES))" \
		|| { echo "bench-reach R $*: no clock or no rtl/dof_pkg.sv read from $(REACH_DESIGN)"; exit 1; }
	@echo "bench-reach R $*: verilating"
	rm -rf $(@D)
	$(REACH_VERILATOR) -GREACH=$* --Mdir $(@D) $(REACH_MODELS) \
		$(patsubst rtl/dof_pkg.sv,$<,$(REACH_FILES)) > $(REACH_BUILD)/r$*/verilate.log 2>&1 \
		|| { grep -m 5 '%Error' $(REACH_BUILD)/r$*/verilate.log; exit 1; }
	@for name in $$(find $(@D) -name 'Vbench*.cpp' -size +10M ! -name '*__Slow*' -printf '%f\n'); do \
		grep -qx "  $${name%.cpp} \\\\" $(@D)/Vbench_classes.mk || { echo "bench-reach R $*: $$name not in the classes"; exit 1; }; \
		sed -i "/^  $${name%.cpp} \\\\$$/d" $(@D)/Vbench_classes.mk; \
		echo "VM_CLASSES_SLOW += $${name%.cpp}" >> $(@D)/Vbench_classes.mk; \
		echo "bench-reach R $*: $$name ($$(( $$(stat -c %s $(@D)/$$name) / 1000000 )) MB) compiled unoptimized"; \
	done

# Compile the bench as the sign-off bench does
$(REACH_BUILD)/r%/obj/bench: $(REACH_BUILD)/r%/obj/Vbench.mk
	@echo "bench-reach R $*: compiling"
	$(MAKE) -s -C $(@D) -f Vbench.mk OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > $(REACH_BUILD)/r$*/compile.log 2>&1 \
		|| { grep -m 5 'error' $(REACH_BUILD)/r$*/compile.log; exit 1; }
	@test -x $@ || { echo "bench-reach R $*: no bench binary $@"; exit 1; }

# Run the chosen bench runs, each from the repository root with the reach's golden vectors
$(REACH_BUILD)/r%/bench.pass: $(REACH_BUILD)/r%/obj/bench $(REACH_BUILD)/r%/cases.log
	@failed=0; \
	for run in $(REACH_RUNS); do \
		log=$(REACH_BUILD)/r$*/run.$$run.log; \
		status=0; \
		timeout 300 prlimit --fsize=50000000 --core=0 $< +verilator+seed+1 +$${run//,/ +} \
			+cases=$(REACH_BUILD)/r$*/cases +period_ns=$(REACH_PERIOD) > $$log 2>&1 || status=$$?; \
		if [ $$status = 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log; then \
			echo "bench-reach R $*: $$run passed"; \
		else \
			echo "bench-reach R $*: $$run FAILED (exit $$status), $$log"; \
			grep -E 'FAIL|%Error|failures$$' $$log | head -6 | sed 's/^/    /' || tail -3 $$log | sed 's/^/    /'; \
			failed=1; \
		fi; \
	done; \
	exit $$failed
	@touch $@

# Keep the steps of each reach for the next run
.SECONDARY: $(foreach reach,$(BENCH_REACHES),$(addprefix $(REACH_BUILD)/r$(reach)/,dof_pkg.sv cases.log obj/Vbench.mk obj/bench))

.PHONY: bench-reach

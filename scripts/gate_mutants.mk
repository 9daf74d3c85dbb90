# Clock-gate mutants on the probed bench

GATE_DIR := build/gate_mutants
GATE_JOBS ?= 4
GATE_MUTANTS ?= valid_s0_stuck valid_s3_stuck window_entry_clock tile_reset_stuck entry_write_stuck \
  entry44_write_stuck
GATE_MORE_MUTANTS := load_we_stuck weight_match_stuck valid_s2_reset window_entry_enable staging_stuck \
  tile_entry_clock tile_reset_early
GATE_VARIANTS := unmodified $(GATE_MUTANTS)
GATE_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# Start every run from all ones, as the sign-off command does, and at its clock
GATE_START := +verilator+seed+1 +verilator+rand+reset+1
GATE_PERIOD := +period_ns=0.943

# The run that shows each mutant and the assertion that must catch it
# The mutants and faults of GATE_MORE_MUTANTS run when GATE_MUTANTS names them.
GATE_RUN := +test=workload +seed=1 +phase_ps=0
GATE_EXPECT_valid_s0_stuck := ERROR clock gate: tile [0-9]+ S1 operands of lane [0-9] open
GATE_EXPECT_valid_s3_stuck := ERROR clock gate: tile [0-9]+ S4 fields open
GATE_EXPECT_window_entry_clock := ERROR clock gate: window entry \([0-9], [0-9]\) clock high while clk is low
GATE_EXPECT_tile_reset_stuck := ERROR tile reset: rst_n of tiles 11 to 0 is [01]+ in cycle [0-9]+, expected all low
GATE_EXPECT_entry_write_stuck := ERROR clock gate: tile [0-9]+ coefficient entries open 0000000004000000
GATE_RUN_entry_write_stuck := +test=core_reset +seed=7 +phase_ps=2500
GATE_EXPECT_entry44_write_stuck := ERROR clock gate: tile 10 coefficient entries open 0000100000000000
GATE_RUN_entry44_write_stuck := +test=core_reset +seed=7 +phase_ps=2500
GATE_EXPECT_load_we_stuck := ERROR clock gate: tile [0-9]+ (coefficient entries|weight) open
GATE_EXPECT_weight_match_stuck := ERROR clock gate: tile [0-9]+ weight open
GATE_EXPECT_valid_s2_reset := ERROR clock gate: tile [0-9]+ S3 lane sums open
GATE_RUN_valid_s2_reset := +test=core_reset +seed=7 +phase_ps=2500
GATE_EXPECT_window_entry_enable := ERROR clock gate: window entries open
GATE_EXPECT_staging_stuck := ERROR clock gate: staging registers open
GATE_EXPECT_tile_entry_clock := ERROR clock gate: tile [0-9]+ clock high while clk is low
GATE_EXPECT_tile_reset_early := ERROR tile reset: rst_n of tiles 11 to 0 is 0+ in cycle [0-9]+, expected all high
GATE_RUN_tile_reset_early := +test=core_reset +seed=7 +phase_ps=2500

# Verilator settings of the bench, with the internal probes on
GATE_VERILATOR := verilator --binary -j 1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -DAIC_PROBES \
  --top-module aic_top_tb -o bench -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"
GATE_MODELS := $(GATE_DIR)/models/fakeram_256x64.v $(GATE_DIR)/models/fakeram_256x128.v \
  tests/tile/ICGx1_ASAP7_75t_L.sv

.PHONY: test-gate-mutants

# Copy the kit's SRAM models with plain writes
# The kit's models OR new data into the old word, which the line buffers'
# rewrites would expose.
$(GATE_DIR)/models/%.v: $(FLOW_HOME)/platforms/asap7/verilog/%.v
	@mkdir -p $(@D)
	@sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= (wd_in);/' $< > $@
	@grep -q 'mem\[addr_in\] <= (wd_in);' $@ || { echo "test-gate-mutants: could not correct the writes of $<"; exit 1; }

# Copy the RTL, plant the mutant and build the probed bench
$(foreach mutant,$(sort $(GATE_MUTANTS) $(GATE_MORE_MUTANTS)),$(eval $(GATE_DIR)/$(mutant)/obj/bench: tests/cases/gate_$(mutant).sed))

$(GATE_DIR)/%/obj/bench: $(GATE_RTL) tb/aic_top_tb.sv $(GATE_MODELS) scripts/gate_mutants.mk
	@rm -rf $(GATE_DIR)/$*/rtl $(GATE_DIR)/$*/obj
	@mkdir -p $(GATE_DIR)/$*/rtl
	@cp $(GATE_RTL) $(GATE_DIR)/$*/rtl/
	@if [ $* != unmodified ]; then \
	  sed -i -f tests/cases/gate_$*.sed $(GATE_DIR)/$*/rtl/*.sv || exit 1; \
	  changed=$$(diff -r rtl $(GATE_DIR)/$*/rtl | grep -c '^>'); \
	  test $$changed -gt 0 || { echo "test-gate-mutants: $*: tests/cases/gate_$*.sed changed no line"; exit 1; }; \
	  echo "test-gate-mutants: $*: $$changed lines changed in $$(diff -rq rtl $(GATE_DIR)/$*/rtl | awk '{print $$2}' | xargs -n1 basename | tr '\n' ' ')"; \
	fi
	@echo "test-gate-mutants: $*: building, log $(GATE_DIR)/$*/build.log"
	@$(GATE_VERILATOR) --Mdir $(GATE_DIR)/$*/obj $(GATE_MODELS) $(addprefix $(GATE_DIR)/$*/,$(GATE_RTL)) \
	  tb/aic_top_tb.sv > $(GATE_DIR)/$*/build.log 2>&1 \
	  || { tail -n 20 $(GATE_DIR)/$*/build.log; echo "test-gate-mutants: $*: build failed"; exit 1; }
	@test -x $@ || { echo "test-gate-mutants: $*: no bench after the build"; exit 1; }

# Every mutant must fail its run on the new assertions, and the unmodified
# RTL must pass every run of design.json with the probes on
test-gate-mutants:
	@start=$$(date +%s); \
	echo "test-gate-mutants: building $(words $(GATE_VARIANTS)) probed benches, $(GATE_JOBS) at a time"; \
	$(MAKE) --no-print-directory -j $(GATE_JOBS) $(foreach variant,$(GATE_VARIANTS),$(GATE_DIR)/$(variant)/obj/bench) \
	  || { echo "test-gate-mutants: a build failed"; exit 1; }; \
	echo "test-gate-mutants: benches ready after $$(( $$(date +%s) - start )) s"
	@$(foreach mutant,$(GATE_MUTANTS),\
	  log=$(GATE_DIR)/$(mutant)/run.log; \
	  echo "test-gate-mutants: $(mutant): running $(or $(GATE_RUN_$(mutant)),$(GATE_RUN))"; \
	  $(GATE_DIR)/$(mutant)/obj/bench $(GATE_START) $(or $(GATE_RUN_$(mutant)),$(GATE_RUN)) $(GATE_PERIOD) > $$log 2>&1; \
	  if tail -n 5 $$log | grep -q '^BENCH PASS$$'; then \
	    echo "test-gate-mutants: $(mutant) passed the bench, see $$log"; exit 1; fi; \
	  grep -qE '$(GATE_EXPECT_$(mutant))' $$log \
	    || { tail -n 5 $$log; echo "test-gate-mutants: $(mutant) was not caught by its clock-gate assertion, see $$log"; exit 1; }; \
	  echo "test-gate-mutants: $(mutant) caught: $$(grep -m1 -oE '$(GATE_EXPECT_$(mutant)).*' $$log)";)
	@start=$$(date +%s); \
	runs=$(GATE_DIR)/unmodified/runs; rm -rf $$runs; mkdir -p $$runs; \
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $$runs/plusargs.txt; \
	echo "test-gate-mutants: unmodified: running the $$(wc -l < $$runs/plusargs.txt) runs of design.json, $(GATE_JOBS) at a time"; \
	tr '\n' '\0' < $$runs/plusargs.txt | xargs -0 -P $(GATE_JOBS) -I{} sh -c \
	  'log=$$0/$$(echo "{}" | sed "s/^+test=//; s/ .*//").log; $(GATE_DIR)/unmodified/obj/bench $(GATE_START) {} $(GATE_PERIOD) > $$log 2>&1; true' $$runs; \
	failed=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed 's/^+test=//; s/ .*//'); log=$$runs/$$name.log; \
	  if [ -f $$log ] && tail -n 5 $$log | grep -q '^BENCH PASS$$' && ! grep -qE 'BENCH FAIL|ERROR|%Error|Assertion failed' $$log; then \
	    echo "test-gate-mutants: unmodified: $$name: BENCH PASS, $$(grep -m1 -oE '[0-9]+ tile stage loads and [0-9]+ window entry loads' $$log) matched, $$(grep -m1 -oE '[0-9]+ cycles of tile reset' $$log)"; \
	  else \
	    failed=1; echo "test-gate-mutants: unmodified: $$name FAILED, see $$log"; grep -m3 -E 'ERROR|%Error' $$log; \
	  fi; \
	done < $$runs/plusargs.txt; \
	test $$failed -eq 0 || exit 1; \
	echo "test-gate-mutants: every mutant was caught and the unmodified RTL passed, runs took $$(( $$(date +%s) - start )) s"

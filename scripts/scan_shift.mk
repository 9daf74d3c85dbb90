# Scan shift simulation

SCAN_SHIFT := $(PYTHON) scripts/scan_shift.py --threads 2
SCAN_SHIFT_NETLIST = $(or $(NETLIST),build/$(LEVEL)/6_final.v)
SCAN_SHIFT_CHAINS = $(or $(CHAINS),build/$(LEVEL)/scan_chains.txt)
SCAN_SHIFT_TILE = $(or $(TILE_NETLIST),build/aic_tile/6_final.v)
SCAN_SHIFT_BLOCKS_aic_top = --tile-netlist $(SCAN_SHIFT_TILE) --tile-chains build/aic_tile/scan_chains.txt
SCAN_SHIFT_BLOCKS_aic_top_eco1 = $(SCAN_SHIFT_BLOCKS_aic_top)

.PHONY: scan-shift test-scan-shift

# Shift through every chain of the level's final netlist
scan-shift:
	@test -f $(SCAN_SHIFT_NETLIST) || { echo "scan-shift: no $(SCAN_SHIFT_NETLIST); route $(LEVEL) or give NETLIST="; exit 1; }
	$(SCAN_SHIFT) --level $(LEVEL) --netlist $(SCAN_SHIFT_NETLIST) --chains $(SCAN_SHIFT_CHAINS) \
	  $(SCAN_SHIFT_BLOCKS_$(LEVEL)) --work build/scan_shift/$(LEVEL) --report build/$(LEVEL)/reports/scan_shift.rpt

# The simulation must fail on faults planted in the tile's chains, each for its
# own reason, and pass the chain left intact. Each netlist is one Verilator
# build, so the faults share them.
SCAN_FAULT_RUNS := cut_swap skip
SCAN_FAULTS_cut_swap := cut:0 swap:1
SCAN_EXPECT_cut_swap := "scan_in.0.*FAIL  broken" "scan_in.1.*FAIL  order" "0 of 2 chains passed"
SCAN_FAULTS_skip := skip:1
SCAN_EXPECT_skip := "scan_in.0.*PASS" "scan_in.1.*FAIL  too short" "1 of 2 chains passed"
test-scan-shift:
	@mkdir -p build/scan_shift/faults
	@$(foreach run,$(SCAN_FAULT_RUNS),\
	  base=build/scan_shift/faults/$(run); rm -f $$base.rpt; \
	  $(PYTHON) tests/cases/scan_shift_fault.py --netlist $(SCAN_SHIFT_TILE) --chains build/aic_tile/scan_chains.txt \
	    $(addprefix --fault ,$(SCAN_FAULTS_$(run))) --out $$base.v > $$base.log 2>&1 \
	    || { cat $$base.log; echo "test-scan-shift: could not plant $(run)"; exit 1; }; \
	  echo "test-scan-shift: $(run): $(SCAN_FAULTS_$(run))"; \
	  if $(SCAN_SHIFT) --level aic_tile --netlist $$base.v --chains build/aic_tile/scan_chains.txt \
	    --work build/scan_shift/faults/work --report $$base.rpt >> $$base.log 2>&1; then \
	    echo "test-scan-shift: the check passed the faults of $(run), see $$base.log"; exit 1; fi; \
	  for line in $(SCAN_EXPECT_$(run)); do \
	    grep -q "$$line" $$base.rpt 2>/dev/null || { echo "test-scan-shift: $(run) did not give '$$line', see $$base.log"; exit 1; }; \
	  done; \
	  grep '^scan_in' $$base.rpt | sed 's/^/test-scan-shift:   /';)
	@echo "test-scan-shift: every planted fault was caught"

# Four-state reset run

FOUR_STATE_NETLIST = $(or $(NETLIST),build/$(LEVEL)/6_final.v)
FOUR_STATE_TILE = $(or $(TILE_NETLIST),build/aic_tile/6_final.v)

# Run a level as its design, which for the changed top is still aic_top
FOUR_STATE_DESIGN = $(shell tclsh scripts/setting.tcl $(SETTINGS) 'design(top)')
FOUR_STATE = $(PYTHON) scripts/four_state.py --level $(FOUR_STATE_DESIGN) \
  $(if $(filter aic_top,$(FOUR_STATE_DESIGN)),--tile-netlist $(FOUR_STATE_TILE))

.PHONY: four-state test-four-state

four-state:
	$(FOUR_STATE) --netlist $(FOUR_STATE_NETLIST) --work build/four_state/$(LEVEL) \
	  --report build/$(LEVEL)/reports/four_state.rpt

# The run must fail on a netlist whose control flop has lost its reset
FOUR_STATE_FAULT_aic_tile := sum_out_valid
FOUR_STATE_FAULT_aic_top := pix_ready
FAULT_DIR = build/four_state/$(LEVEL)_no_reset
test-four-state:
	$(PYTHON) tests/cases/four_state_fault.py --netlist $(FOUR_STATE_NETLIST) --module $(LEVEL) \
	  --output $(FOUR_STATE_FAULT_$(LEVEL)) --out $(FAULT_DIR)/$(LEVEL).v
	@if $(FOUR_STATE) --netlist $(FAULT_DIR)/$(LEVEL).v --work $(FAULT_DIR) --report $(FAULT_DIR)/four_state.rpt; then \
	  echo "test-four-state: the run passed a control flop without reset"; exit 1; fi
	@grep -q "^FAIL  $(FOUR_STATE_FAULT_$(LEVEL)) unknown" $(FAULT_DIR)/four_state.rpt || \
	  { echo "test-four-state: the run failed for another reason, see $(FAULT_DIR)/four_state.rpt"; exit 1; }
	@echo "test-four-state: caught: $$(grep -m1 '^FAIL' $(FAULT_DIR)/four_state.rpt)"

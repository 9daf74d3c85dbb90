# Plain hand-off constraints and their timing against sign-off

# HANDOFF_ROOT holds the level builds, and HANDOFF_SIGNOFF the sign-off
# command's folder of the level. Both can point at a copy of another build.
HANDOFF_ROOT ?= build
HANDOFF_SIGNOFF ?= build/signoff/$(LEVEL)
HANDOFF_MODES ?= func shift
HANDOFF_CORNERS ?= slow typical fast
HANDOFF_JOBS ?= 3
HANDOFF_LEVEL := $(HANDOFF_ROOT)/$(notdir $(BUILD))
HANDOFF_FOLDER := $(HANDOFF_LEVEL)/handoff
HANDOFF_SDC_FOLDER ?= $(HANDOFF_FOLDER)
HANDOFF_CHECK ?= $(HANDOFF_LEVEL)/handoff_timing
HANDOFF_LIMIT_PS ?= 1.0

# The files and constraints take the design's name, which for the changed top
# is still aic_top
HANDOFF_DESIGN := $(shell tclsh scripts/setting.tcl $(SETTINGS) 'design(top)')

HANDOFF_PAIRS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode).$(corner)))
HANDOFF_SDCS := $(foreach pair,$(HANDOFF_PAIRS),$(HANDOFF_FOLDER)/$(HANDOFF_DESIGN).$(pair).sdc)
HANDOFF_RESULTS := $(foreach pair,$(HANDOFF_PAIRS),$(HANDOFF_CHECK)/$(pair).txt)
HANDOFF_KIT_CORNERS = $(foreach corner,$(HANDOFF_CORNERS),$(corner):$(shell tclsh scripts/setting.tcl flow/asap7.tcl 'kit(corner,$(corner))'))

# The clock gate's edited sequential libraries, as sign-off reads them
HANDOFF_LIBERTY := $(GATE_LIBERTY)
HANDOFF_SEQ_LIBS := $(GATE_SEQ_LIBS)

# Macro views of one corner, as sign-off reads them and as handed off
handoff_macro_libs = $(patsubst build/%,$(HANDOFF_ROOT)/%,$(shell tclsh scripts/setting.tcl $(SETTINGS) 'design(macro_libs,$(1))'))
handoff_macro_views = $(subst /views/,/handoff/,$(call handoff_macro_libs,$(1)))

.PHONY: handoff-sdc handoff-timing test-handoff-timing

# One session for each mode and corner on the final database
$(HANDOFF_FOLDER)/$(HANDOFF_DESIGN).%.sdc: scripts/handoff_sdc.tcl flow/asap7.tcl $(SETTINGS) /opt/signoff/sdc.tcl $(HANDOFF_SEQ_LIBS) \
    constraints/$(HANDOFF_DESIGN).func.sdc constraints/$(HANDOFF_DESIGN).shift.sdc $(HANDOFF_LEVEL)/6_final.odb $(HANDOFF_LEVEL)/6_final.spef
	@mkdir -p $(HANDOFF_LEVEL)/logs
	@echo "handoff-sdc: $(notdir $@) started, log $(HANDOFF_LEVEL)/logs/handoff_sdc.$*.log"
	@start=$$(date +%s); \
	env LEVEL=$(LEVEL) MODE=$(word 1,$(subst ., ,$*)) CORNER=$(word 2,$(subst ., ,$*)) \
	  DB=$(HANDOFF_LEVEL)/6_final.odb SPEF=$(HANDOFF_LEVEL)/6_final.spef LIBERTY_DIR=$(HANDOFF_LIBERTY) OUT=$@ \
	  MACRO_LIBS="$(call handoff_macro_libs,$(word 2,$(subst ., ,$*)))" \
	  openroad -threads 1 -no_init -exit scripts/handoff_sdc.tcl > $(HANDOFF_LEVEL)/logs/handoff_sdc.$*.log 2>&1; \
	status=$$?; \
	echo "handoff-sdc: $(notdir $@) ended with status $$status after $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ] || [ ! -f $@ ]; then rm -f $@; tail -n 3 $(HANDOFF_LEVEL)/logs/handoff_sdc.$*.log; exit 1; fi

handoff-sdc:
	@rm -f $(HANDOFF_SDCS)
	@$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) $(HANDOFF_SDCS)

# One plain OpenSTA session for each mode and corner on the hand-off files
# A session that stops leaves no result, which the comparison reports.
$(HANDOFF_CHECK)/%.txt: $(HANDOFF_SEQ_LIBS)
	@mkdir -p $(HANDOFF_CHECK)
	@echo "handoff-timing: session $* started, log $(HANDOFF_CHECK)/$*.log"
	@start=$$(date +%s); \
	env LEVEL=$(LEVEL) MODE=$(word 1,$(subst ., ,$*)) CORNER=$(word 2,$(subst ., ,$*)) \
	  NETLIST=$(HANDOFF_FOLDER)/6_final.v SPEF=$(HANDOFF_FOLDER)/6_final.spef \
	  SDC=$(HANDOFF_SDC_FOLDER)/$(HANDOFF_DESIGN).$*.sdc LIBERTY_DIR=$(HANDOFF_LIBERTY) OUT=$@ \
	  MACRO_LIBS="$(call handoff_macro_views,$(word 2,$(subst ., ,$*)))" \
	  sta -threads 1 -no_init -no_splash -exit scripts/handoff_timing.tcl > $(HANDOFF_CHECK)/$*.log 2>&1; \
	status=$$?; \
	echo "handoff-timing: session $* ended with status $$status after $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ]; then tail -n 3 $(HANDOFF_CHECK)/$*.log; exit 1; fi

handoff-timing:
	@rm -f $(HANDOFF_RESULTS) $(HANDOFF_CHECK)/handoff_timing.rpt
	@$(MAKE) --no-print-directory -k -j$(HANDOFF_JOBS) $(HANDOFF_RESULTS) || true
	@$(PYTHON) scripts/handoff_timing.py --level $(LEVEL) --handoff $(HANDOFF_FOLDER) --signoff $(HANDOFF_SIGNOFF) \
	  --results $(HANDOFF_CHECK) --modes $(HANDOFF_MODES) --corners $(HANDOFF_KIT_CORNERS) \
	  --limit-ps $(HANDOFF_LIMIT_PS) --report $(HANDOFF_CHECK)/handoff_timing.rpt

# The check must fail on each planted fault, for its own reason
# Every fault is planted in a copy, and each case times mode func at one
# corner.
HANDOFF_TEST := $(HANDOFF_LEVEL)/handoff_timing_test
HANDOFF_TEST_RUN = $(MAKE) --no-print-directory handoff-timing LEVEL=$(LEVEL) HANDOFF_ROOT=$(HANDOFF_ROOT) \
  HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF) HANDOFF_MODES=func
HANDOFF_CASES := port_delay figure_moved no_report not_plain
HANDOFF_RUN_port_delay := HANDOFF_CORNERS=slow HANDOFF_SDC_FOLDER=$(HANDOFF_TEST)/port_delay
HANDOFF_EXPECT_port_delay := ^FAIL  func setup SS differs by -10\.00 ps$$
HANDOFF_RUN_figure_moved := HANDOFF_CORNERS=fast HANDOFF_SIGNOFF=$(HANDOFF_TEST)/figure_moved
HANDOFF_EXPECT_figure_moved := ^FAIL  func hold FF differs by -10\.00 ps$$
HANDOFF_RUN_no_report := HANDOFF_CORNERS=slow HANDOFF_SIGNOFF=$(HANDOFF_TEST)/no_report
HANDOFF_EXPECT_no_report := ^FAIL  could not run: cannot read .*/no_report/report\.json
HANDOFF_RUN_not_plain := HANDOFF_CORNERS=slow HANDOFF_SDC_FOLDER=$(HANDOFF_TEST)/not_plain
HANDOFF_EXPECT_not_plain := is not plain: source /opt/signoff/sdc\.tcl

test-handoff-timing:
	@rm -rf $(HANDOFF_TEST)
	@mkdir -p $(foreach case,$(HANDOFF_CASES),$(HANDOFF_TEST)/$(case))
	@echo "test-handoff-timing: clean hand-off, mode func at SS and FF"
	@$(HANDOFF_TEST_RUN) HANDOFF_CORNERS="slow fast" HANDOFF_CHECK=$(HANDOFF_TEST)/clean > $(HANDOFF_TEST)/clean.out 2>&1 \
	  || { echo "test-handoff-timing: the check failed on the clean hand-off, see $(HANDOFF_TEST)/clean.out"; exit 1; }
	@echo "test-handoff-timing: clean hand-off passed: $$(tail -n 1 $(HANDOFF_TEST)/clean.out)"
	@echo "test-handoff-timing: planting the faults"
	@$(PYTHON) tests/cases/handoff_timing_fault.py port-delay --result $(HANDOFF_TEST)/clean/func.slow.txt \
	  --sdc $(HANDOFF_FOLDER)/$(HANDOFF_DESIGN).func.slow.sdc --out $(HANDOFF_TEST)/port_delay/$(HANDOFF_DESIGN).func.slow.sdc --ps 10
	@mkdir -p $(HANDOFF_TEST)/figure_moved/timing/func/FF
	@cp $(HANDOFF_SIGNOFF)/timing/func/FF/sta.tsv $(HANDOFF_TEST)/figure_moved/timing/func/FF/
	@$(PYTHON) tests/cases/handoff_timing_fault.py figure --report $(HANDOFF_SIGNOFF)/report.json \
	  --name hold_slack_func_FF_ns --out $(HANDOFF_TEST)/figure_moved/report.json --ps 10
	@cp constraints/$(HANDOFF_DESIGN).func.sdc $(HANDOFF_TEST)/not_plain/$(HANDOFF_DESIGN).func.slow.sdc
	@echo "test-handoff-timing: no_report and not_plain need no planting: an empty sign-off folder, and constraints/$(HANDOFF_DESIGN).func.sdc as the plain SDC"
	@$(foreach case,$(HANDOFF_CASES),\
	  echo "test-handoff-timing: $(case)"; \
	  out=$(HANDOFF_TEST)/$(case).out; \
	  if $(HANDOFF_TEST_RUN) $(HANDOFF_RUN_$(case)) HANDOFF_CHECK=$(HANDOFF_TEST)/$(case)/check > $$out 2>&1; then \
	    echo "test-handoff-timing: the check passed the fault $(case), see $$out"; exit 1; fi; \
	  grep -q '^FAIL  ' $$out && grep -Eq '$(HANDOFF_EXPECT_$(case))' $$out \
	    || { echo "test-handoff-timing: $(case) failed for another reason, see $$out"; exit 1; }; \
	  echo "test-handoff-timing: $(case) caught: $$(grep -Em 1 '$(HANDOFF_EXPECT_$(case))' $$out | sed 's/^Error: [^ ]* [0-9]* //')";)
	@echo "test-handoff-timing: PASS, $(words $(HANDOFF_CASES)) faults caught"

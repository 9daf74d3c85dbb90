# Flat timing and clock skew of the whole block

FLAT_STAGE ?= final
FLAT_JOBS ?= 2
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_TILE_NETLIST ?= build/aic_tile/6_final.v
FLAT_TILE_SPEF ?= build/aic_tile/6_final.spef
FLAT_TILE_REPORT ?= build/aic_tile/reports/6_final.rpt

# The changed top is timed with LEVEL=aic_top_eco1, and the top with any other
# level
FLAT_LEVEL := $(if $(filter aic_top_eco1,$(LEVEL)),aic_top_eco1,aic_top)

# The placed top stands in for the routed one until the top is routed
ifeq ($(FLAT_STAGE),placed)
FLAT_RUN ?= build/flat/placed
FLAT_TOP_NETLIST ?= build/flat/placed/aic_top.v
FLAT_TOP_SPEF ?= build/flat/placed/aic_top.spef
FLAT_REPORTS ?= build/flat/placed/reports
FLAT_NOTE ?= the top is placed without a clock tree, and its wires are estimated from the placement
else
FLAT_RUN ?= build/flat/$(if $(filter aic_top,$(FLAT_LEVEL)),final,$(FLAT_LEVEL))
FLAT_TOP_NETLIST ?= build/$(FLAT_LEVEL)/6_final.v
FLAT_TOP_SPEF ?= build/$(FLAT_LEVEL)/6_final.spef
FLAT_REPORTS ?= build/$(FLAT_LEVEL)/reports
FLAT_NOTE ?=
endif

FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_RUN)/$(mode)_$(corner).rpt))
FLAT_SCRIPTS := scripts/flat_timing.tcl flow/asap7.tcl flow/aic_top.cfg.tcl \
  constraints/aic_top.func.sdc constraints/aic_top.shift.sdc /opt/signoff/sdc.tcl
FLAT_INPUTS := $(wildcard $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_TILE_NETLIST) $(FLAT_TILE_SPEF) $(FLAT_TILE_REPORT)) $(GATE_SEQ_LIBS)

.PHONY: flat-timing clock-skew flat-placed test-flat-timing test-clock-skew

# Keep the list of inputs, so that a session reruns when any of them is renamed
FLAT_INPUT_LIST := $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_TILE_NETLIST) $(FLAT_TILE_SPEF) $(FLAT_TILE_REPORT) $(FLAT_NOTE)
ifneq ($(filter flat-timing clock-skew test-flat-timing test-clock-skew $(FLAT_RUN)/%,$(MAKECMDGOALS)),)
$(shell mkdir -p $(FLAT_RUN); echo '$(FLAT_INPUT_LIST)' | cmp -s - $(FLAT_RUN)/inputs.txt || echo '$(FLAT_INPUT_LIST)' > $(FLAT_RUN)/inputs.txt)
endif

# One OpenSTA session for each mode and corner
# A session that stops early leaves its part report, which names the cause,
# and no .rpt, so that every later target sees it as not run.
$(FLAT_RUN)/%.rpt: $(FLAT_RUN)/inputs.txt $(FLAT_SCRIPTS) $(FLAT_INPUTS)
	@rm -f $@ $(FLAT_RUN)/$*.part $(FLAT_RUN)/$*.sinks $(FLAT_RUN)/$*.unannotated
	@echo "flat-timing: session $* started, log $(FLAT_RUN)/$*.log"
	@start=$$(date +%s); \
	env MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) REPORT=$(FLAT_RUN)/$*.part \
	  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	  TILE_SPEF=$(FLAT_TILE_SPEF) TILE_REPORT=$(FLAT_TILE_REPORT) NOTE="$(FLAT_NOTE)" GATE_LIBERTY=$(GATE_LIBERTY) \
	  sta -threads 1 -no_init -no_splash -exit scripts/flat_timing.tcl > $(FLAT_RUN)/$*.log 2>&1; \
	status=$$?; \
	echo "flat-timing: session $* ended with status $$status after $$(( $$(date +%s) - start )) s"; \
	if [ $$status -eq 0 ] && tail -n 1 $(FLAT_RUN)/$*.part | grep -Eq '^(PASS|FAIL)  '; then \
	  mv $(FLAT_RUN)/$*.part $@; \
	else \
	  tail -n 3 $(FLAT_RUN)/$*.log; exit 1; \
	fi

# Reports by corner, each ending in its verdict
flat-timing:
	@mkdir -p $(FLAT_REPORTS)
	@rm -f $(foreach corner,$(FLAT_CORNERS),$(FLAT_REPORTS)/flat_timing_$(corner).rpt)
	@$(MAKE) --no-print-directory -s -k -j$(FLAT_JOBS) $(FLAT_SESSIONS) || true
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
	  report=$(FLAT_REPORTS)/flat_timing_$$corner.rpt; verdict=PASS; figures=; \
	  for mode in $(FLAT_MODES); do \
	    part=$(FLAT_RUN)/$${mode}_$$corner; \
	    if [ -f $$part.rpt ]; then \
	      cat $$part.rpt >> $$report; last=$$(tail -n 1 $$part.rpt); \
	    elif [ -f $$part.part ] && tail -n 1 $$part.part | grep -q '^FAIL  '; then \
	      cat $$part.part >> $$report; last=$$(tail -n 1 $$part.part); \
	    else \
	      last="FAIL  $$mode $$corner  could not run, see $$part.log"; \
	    fi; \
	    echo >> $$report; \
	    case "$$last" in PASS*) ;; *) verdict=FAIL;; esac; \
	    figures="$$figures, $${last#*  }"; \
	  done; \
	  echo "$$verdict  flat timing at the $$corner corner$$figures" >> $$report; \
	  echo "flat-timing: $$(tail -n 1 $$report)"; \
	  [ $$verdict = PASS ] || status=1; \
	done; \
	exit $$status

clock-skew:
	@mkdir -p $(FLAT_REPORTS)
	@rm -f $(FLAT_REPORTS)/clock_skew.rpt
	@$(MAKE) --no-print-directory -s -k -j$(FLAT_JOBS) $(foreach corner,$(FLAT_CORNERS),$(FLAT_RUN)/func_$(corner).rpt) || true
	@tclsh scripts/clock_skew.tcl $(FLAT_REPORTS)/clock_skew.rpt "$(FLAT_NOTE)" \
	  $(foreach corner,$(FLAT_CORNERS),$(corner) $(FLAT_RUN)/func_$(corner))

# Netlist and estimated parasitics of the placed top
define FLAT_PLACED_EXPORT
set input build/aic_top/3_place.odb
source flow/open.tcl
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$$lib getMasters] {
    if {[$$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [$$master getName]]} {
      lappend physical [$$master getName]
    }
  }
}
write_verilog -remove_cells $$physical build/flat/placed/aic_top.v
estimate_parasitics -placement -spef_file build/flat/placed/aic_top.spef
endef

build/flat/placed/session:
	@mkdir -p $@

build/flat/placed/aic_top.v: build/aic_top/3_place.odb flow/open.tcl | build/flat/placed/session
	$(file >$(@D)/export.tcl,$(FLAT_PLACED_EXPORT))
	@echo "flat-placed: writing the placed top's netlist and estimated parasitics"
	@env LEVEL=aic_top BUILD_DIR=$(@D)/session openroad -threads 2 -no_init -exit $(@D)/export.tcl > $(@D)/export.log 2>&1 \
	  || { tail -n 5 $(@D)/export.log; exit 1; }
	@mv $(@D)/aic_top_slow.spef $(@D)/aic_top.spef
	@rm -f $(@D)/aic_top_fast.spef

flat-placed: build/flat/placed/aic_top.v

# The checks must fail on each bad input, for its own reason
FLAT_TEST := build/flat/test/$(FLAT_STAGE)
FLAT_LATE_TILE := 5
FLAT_LATE_STAGES ?= 40
FLAT_LATE_DIR := $(FLAT_TEST)/late_clock

# The copy is made from the stage's own top, which the sessions on the copy
# must not take for their input.
FLAT_BASE_NETLIST ?= $(FLAT_TOP_NETLIST)
FLAT_BASE_SPEF ?= $(FLAT_TOP_SPEF)
$(FLAT_LATE_DIR)/aic_top.v: tests/cases/clock_skew_delay.tcl $(FLAT_BASE_NETLIST) $(FLAT_BASE_SPEF)
	tclsh tests/cases/clock_skew_delay.tcl $(FLAT_BASE_NETLIST) $(FLAT_BASE_SPEF) $(FLAT_LATE_TILE) $(FLAT_LATE_STAGES) $(@D)

FLAT_LATE := FLAT_RUN=$(FLAT_LATE_DIR) FLAT_REPORTS=$(FLAT_LATE_DIR) FLAT_MODES=func \
  FLAT_BASE_NETLIST=$(FLAT_BASE_NETLIST) FLAT_BASE_SPEF=$(FLAT_BASE_SPEF) \
  FLAT_TOP_NETLIST=$(FLAT_LATE_DIR)/aic_top.v FLAT_TOP_SPEF=$(FLAT_LATE_DIR)/aic_top.spef

test-flat-timing: $(FLAT_LATE_DIR)/aic_top.v
	@echo "test-flat-timing: missing tile parasitics"
	@if $(MAKE) --no-print-directory flat-timing FLAT_RUN=$(FLAT_TEST)/missing FLAT_REPORTS=$(FLAT_TEST)/missing \
	  FLAT_MODES=func FLAT_TILE_SPEF=$(FLAT_TEST)/missing/aic_tile.spef; then \
	  echo "test-flat-timing: the check passed without the tile's parasitics"; exit 1; fi
	@tail -n 1 $(FLAT_TEST)/missing/flat_timing_slow.rpt | grep -q '^FAIL .*could not run: missing tile parasitics' \
	  || { echo "test-flat-timing: missing parasitics failed for another reason"; exit 1; }
	@echo "test-flat-timing: missing parasitics caught"
	@echo "test-flat-timing: tile parasitics without one net"
	@tclsh tests/cases/flat_timing_unannotated.tcl $(FLAT_TILE_SPEF) $(FLAT_TEST)/unannotated
	@if $(MAKE) --no-print-directory flat-timing FLAT_RUN=$(FLAT_TEST)/unannotated FLAT_REPORTS=$(FLAT_TEST)/unannotated \
	  FLAT_MODES=func FLAT_CORNERS=fast FLAT_TILE_SPEF=$(FLAT_TEST)/unannotated/aic_tile.spef; then \
	  echo "test-flat-timing: the check passed with an unannotated net"; exit 1; fi
	@dropped=$$(cat $(FLAT_TEST)/unannotated/dropped.txt); \
	count=$$(grep -c -F ".u_tile/$$dropped" $(FLAT_TEST)/unannotated/func_fast.unannotated); \
	tail -n 1 $(FLAT_TEST)/unannotated/flat_timing_fast.rpt | grep -q '^FAIL .*unannotated drivers' && [ "$$count" = 12 ] \
	  || { echo "test-flat-timing: $$dropped is listed $$count times, not once in each tile"; exit 1; }; \
	echo "test-flat-timing: unannotated net caught, $$dropped listed in all 12 tiles"
	@echo "test-flat-timing: tile $(FLAT_LATE_TILE) clock $(FLAT_LATE_STAGES) buffers late"
	@if $(MAKE) --no-print-directory flat-timing $(FLAT_LATE); then \
	  echo "test-flat-timing: the check passed with a late tile clock"; exit 1; fi
	@tail -n 1 $(FLAT_LATE_DIR)/flat_timing_fast.rpt | grep -q '^FAIL .*hold WNS -[0-9.]* ps at g_tile\[$(FLAT_LATE_TILE)\]\.u_tile/' \
	  || { echo "test-flat-timing: the late clock failed for another reason"; exit 1; }
	@echo "test-flat-timing: late tile clock caught: $$(tail -n 1 $(FLAT_LATE_DIR)/flat_timing_fast.rpt | grep -o 'hold WNS -[0-9.]* ps at [^,)]*')"

test-clock-skew: $(FLAT_LATE_DIR)/aic_top.v
	@echo "test-clock-skew: tile $(FLAT_LATE_TILE) clock $(FLAT_LATE_STAGES) buffers late"
	@if $(MAKE) --no-print-directory clock-skew $(FLAT_LATE); then \
	  echo "test-clock-skew: the check passed with a late tile clock"; exit 1; fi
	@tail -n 1 $(FLAT_LATE_DIR)/clock_skew.rpt | grep -q '^FAIL .*[(,] clk skew [0-9.]* ps at the slow corner, latest at g_tile\[$(FLAT_LATE_TILE)\]\.u_tile/' \
	  || { echo "test-clock-skew: the late clock failed for another reason"; exit 1; }
	@echo "test-clock-skew: late tile clock caught: $$(tail -n 1 $(FLAT_LATE_DIR)/clock_skew.rpt | grep -o '[(,] clk skew [0-9.]* ps at the slow corner, latest at [^,)]*' | cut -c3-)"

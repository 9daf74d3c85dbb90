# Dungun-AIC physical design

LEVEL ?= aic_tile
, := ,
THREADS ?= 8
PYTHON ?= python3

# A LANES trial builds apart from the main build, from a copy of the package
ifneq ($(LANES),)
BUILD := build/$(LEVEL).lanes$(LANES)
PACKAGE := $(BUILD)/aic_pkg.sv
else
BUILD := build/$(LEVEL)
PACKAGE :=
endif

SETTINGS := flow/$(LEVEL).cfg.tcl
# The changed top of release 1.1 keeps the top's constraints
SDC_aic_top_eco1 := constraints/aic_top.func.sdc
SDC := $(or $(SDC_$(LEVEL)),constraints/$(LEVEL).func.sdc)
RTL := $(shell tclsh scripts/setting.tcl $(SETTINGS) 'design(rtl)')
ifeq ($(RTL),)
$(error no RTL list in $(SETTINGS))
endif
MACRO_VIEWS := $(foreach name,design(macro_lefs) design(macro_libs$(,)slow) design(macro_libs$(,)typical) design(macro_libs$(,)fast),\
  $(shell tclsh scripts/setting.tcl $(SETTINGS) '$(name)'))
SESSION := flow/open.tcl flow/asap7.tcl flow/checks.tcl $(SDC) /opt/signoff/sdc.tcl $(MACRO_VIEWS) $(OVERRIDES)
PINS := $(wildcard flow/$(LEVEL)/pins.tcl)
STAGE := $(PYTHON) scripts/stage.py
RUN_ENV := LEVEL=$(LEVEL) BUILD_DIR=$(BUILD) OVERRIDES=$(OVERRIDES) PACKAGE=$(PACKAGE)
OPENROAD := openroad -threads $(THREADS) -no_init -exit

.PHONY: all synth floorplan pdn global_place place_legal place views placed-image check-floorplan check-floorplan-final test-check-floorplan ci-tile lanes clean-level signoff

all: place

# Synthesis
synth: $(PACKAGE)
	@$(STAGE) --name $(LEVEL)/synth --stamp $(BUILD)/synth.stamp --log $(BUILD)/logs/synth.log \
	  --report $(BUILD)/reports/synth.rpt --outputs $(BUILD)/synth.v \
	  --inputs flow/synth.tcl flow/asap7.tcl $(wildcard flow/*.script) scripts/setting.tcl $(RTL) $(PACKAGE) $(OVERRIDES) \
	  --settings $(SETTINGS):Synthesis --values LANES=$(LANES) \
	  -- env $(RUN_ENV) yosys -c flow/synth.tcl

$(BUILD)/aic_pkg.sv: rtl/aic_pkg.sv
	@mkdir -p $(BUILD)
	sed 's/localparam int LANES = [0-9]*;/localparam int LANES = $(LANES);/' $< > $@
	grep -q 'localparam int LANES = $(LANES);' $@

# Floorplan, pins, taps and scan flip-flops
floorplan: synth
	@$(STAGE) --name $(LEVEL)/floorplan --stamp $(BUILD)/1_floorplan.stamp --log $(BUILD)/logs/1_floorplan.log \
	  --report $(BUILD)/reports/1_floorplan.rpt --outputs $(BUILD)/1_floorplan.odb \
	  --inputs flow/floorplan.tcl flow/$(LEVEL)/floorplan.tcl $(PINS) scripts/scan_replace.tcl $(SESSION) $(BUILD)/synth.v \
	  --settings $(SETTINGS):Floorplan \
	  -- env $(RUN_ENV) $(OPENROAD) flow/floorplan.tcl

# Power grid
pdn: floorplan
	@$(STAGE) --name $(LEVEL)/pdn --stamp $(BUILD)/2_pdn.stamp --log $(BUILD)/logs/2_pdn.log \
	  --report $(BUILD)/reports/2_pdn.rpt --outputs $(BUILD)/2_pdn.odb \
	  --inputs flow/pdn.tcl flow/$(LEVEL)/pdn.tcl $(SESSION) $(BUILD)/1_floorplan.odb \
	  --settings "$(SETTINGS):Power grid" \
	  -- env $(RUN_ENV) $(OPENROAD) flow/pdn.tcl

# Global placement and scan chains
global_place: pdn
	@$(STAGE) --name $(LEVEL)/global_place --stamp $(BUILD)/3_1_global_place.stamp --log $(BUILD)/logs/3_1_global_place.log \
	  --report $(BUILD)/reports/3_1_global_place.rpt --outputs $(BUILD)/3_1_global_place.odb \
	  --inputs flow/global_place.tcl $(PINS) scripts/scan_stitch.tcl $(SESSION) $(BUILD)/2_pdn.odb \
	  --settings $(SETTINGS):Placement \
	  -- env $(RUN_ENV) $(OPENROAD) flow/global_place.tcl

# Timing repair and detailed placement
place_legal: global_place
	@$(STAGE) --name $(LEVEL)/place_legal --stamp $(BUILD)/3_2_place_legal.stamp --log $(BUILD)/logs/3_2_place_legal.log \
	  --outputs $(BUILD)/3_2_place_legal.odb \
	  --inputs flow/place.tcl flow/report.tcl flow/fences.tcl $(SESSION) $(BUILD)/3_1_global_place.odb \
	  --settings $(SETTINGS):Placement \
	  -- env $(RUN_ENV) $(OPENROAD) flow/place.tcl

# Mirroring, checks and reports in a session of its own
place: place_legal
	@$(STAGE) --name $(LEVEL)/place --stamp $(BUILD)/3_place.stamp --log $(BUILD)/logs/3_place.log \
	  --report $(BUILD)/reports/3_place.rpt --outputs $(BUILD)/3_place.odb \
	  --inputs flow/place_mirror.tcl flow/report.tcl flow/fences.tcl $(SESSION) $(BUILD)/3_2_place_legal.odb \
	  --settings $(SETTINGS):Placement \
	  -- env $(RUN_ENV) $(OPENROAD) flow/place_mirror.tcl

# Abstract and Liberty views from the newest database, one session a corner
VIEW_SOURCE := $(firstword $(wildcard $(addprefix $(BUILD)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb)))
VIEW_SPEF := $(wildcard $(basename $(VIEW_SOURCE)).spef)
VIEW_CORNERS = $(shell tclsh scripts/setting.tcl $(SETTINGS) 'views(corners)')
views:
	@test -n "$(VIEW_SOURCE)" || { echo "views: $(BUILD) holds no placed database"; exit 1; }
	@test -n "$(VIEW_CORNERS)" || { echo "views: $(SETTINGS) gives no views(corners)"; exit 1; }
	@for corner in $(VIEW_CORNERS); do \
	  abstract=; [ $$corner = slow ] && abstract=$(BUILD)/views/$(LEVEL).lef; \
	  $(STAGE) --name $(LEVEL)/views_$$corner --stamp $(BUILD)/views/$$corner.stamp --log $(BUILD)/logs/views_$$corner.log \
	    --outputs $(BUILD)/views/$(LEVEL)_$$corner.lib $$abstract \
	    --inputs flow/views.tcl flow/asap7.tcl $(SDC) /opt/signoff/sdc.tcl $(VIEW_SOURCE) $(VIEW_SPEF) \
	      $$(tclsh scripts/setting.tcl $(SETTINGS) "design(macro_libs,$$corner)") \
	    --settings $(SETTINGS):Views --values SOURCE=$(VIEW_SOURCE) \
	    -- env $(RUN_ENV) CORNER=$$corner SOURCE=$(VIEW_SOURCE) $(OPENROAD) flow/views.tcl || exit 1; \
	done

# Picture of the placed level for the README, coloured by unit
PLACED_IMAGE := doc/images/$(LEVEL)_placed.png
PLACED_WIDTH_aic_tile := 480
PLACED_WIDTH_aic_top := 960
placed-image:
	@test -f $(BUILD)/3_place.odb || { echo "placed-image: no $(BUILD)/3_place.odb, run make place"; exit 1; }
	@mkdir -p $(dir $(PLACED_IMAGE)) $(BUILD)/image
	env QT_QPA_PLATFORM=offscreen DB=$(BUILD)/3_place.odb IMAGE=$(abspath $(BUILD)/image/placed.png) \
	  WIDTH=$(PLACED_WIDTH_$(LEVEL)) timeout 600 openroad -gui scripts/layout_image.tcl
	convert $(BUILD)/image/placed.png -colors 16 PNG8:$(PLACED_IMAGE)
	@size=$$(stat -c %s $(PLACED_IMAGE)); echo "placed-image: $(PLACED_IMAGE), $$size bytes"; \
	  test $$size -le 307200 || { echo "placed-image: $(PLACED_IMAGE) is over 300 KB"; exit 1; }

# Floorplan and scan targets on the newest database
check-floorplan:
	env $(RUN_ENV) DB=$(DB) $(OPENROAD) scripts/check_floorplan.tcl

# The floorplan check on the level's final database, one of its own checks in
# make signoff
check-floorplan-final:
	@test -f $(BUILD)/6_final.odb || { echo "check-floorplan-final: no $(BUILD)/6_final.odb"; exit 1; }
	env $(RUN_ENV) DB=$(BUILD)/6_final.odb $(OPENROAD) scripts/check_floorplan.tcl

# The floorplan check must fail on each planted fault. The changed top's
# faults are planted in its final database, since it has no placement stages.
FAULTS_aic_tile := pin_side:pin.sides high_wire:layers.above.the.limits broken_chain:chain.scan_in.1
FAULTS_aic_top := pin_side:pin.sides high_wire:layers.above.the.limits logic_in_spine:1.logic.cells.outside block_chain:chains.through.blocks
FAULTS_aic_top_eco1 := $(FAULTS_aic_top)
FAULTS := $(FAULTS_$(LEVEL))
FAULT_DB_aic_top_eco1 := $(BUILD)/6_final.odb
FAULT_DB := $(or $(FAULT_DB_$(LEVEL)),$(BUILD)/3_1_global_place.odb)
test-check-floorplan:
	@test -n "$(FAULTS)" || { echo "test-check-floorplan: no planted faults for $(LEVEL)"; exit 1; }
	@test -f $(FAULT_DB) || { echo "test-check-floorplan: no $(FAULT_DB)"; exit 1; }
	@mkdir -p $(BUILD)/faults
	@for item in $(FAULTS); do \
	  fault=$${item%%:*}; expected=$${item#*:}; log=$(BUILD)/faults/$$fault.log; \
	  env $(RUN_ENV) DB=$(FAULT_DB) FAULT=$$fault openroad -threads 1 -no_init -exit tests/cases/floorplan_faults.tcl > $$log 2>&1 \
	    || { echo "test-check-floorplan: could not plant $$fault, see $$log"; exit 1; }; \
	  if env $(RUN_ENV) DB=$(BUILD)/faults/$$fault.odb openroad -threads 1 -no_init -exit scripts/check_floorplan.tcl >> $$log 2>&1; then \
	    echo "test-check-floorplan: the check passed the fault $$fault"; exit 1; fi; \
	  grep -q "^FAIL  $$expected" $$log || { echo "test-check-floorplan: $$fault failed for another reason, see $$log"; exit 1; }; \
	  echo "test-check-floorplan: $$fault caught: $$(grep '^FAIL' $$log)"; \
	done

# Continuous integration: the tile through placement, checked after global
# placement and again on the legal placement
ci-tile:
	$(MAKE) LEVEL=aic_tile global_place
	$(MAKE) LEVEL=aic_tile check-floorplan DB=build/aic_tile/3_1_global_place.odb
	$(MAKE) LEVEL=aic_tile test-check-floorplan
	$(MAKE) LEVEL=aic_tile place

# Cell counts at both lane counts
lanes:
	$(MAKE) LEVEL=aic_tile LANES=2 synth
	$(MAKE) LEVEL=aic_tile LANES=4 synth

clean-level:
	rm -rf $(BUILD)

# The change of release 1.1, then the clock tree, routing, finish and views
-include flow/aic_top_eco1.mk
-include flow/backend.mk

# The project's own sign-off scripts
-include $(sort $(wildcard scripts/*.mk))

# Both levels from RTL to GDS and their hand-off views, the sign-off command
# on each, then the project's own scripts. The tile's sign-off runs while the
# top is built, and the top's own scripts while its sign-off runs. The changed
# top of release 1.1 is made by its ECO on the top's final database while the
# top is signed off, and is then signed off the same way. Every step runs, and
# the target fails if any of them failed.
SIGNOFF_OUT := build/signoff
SIGNOFF_JOBS ?= 8
# RECORD=1 writes each level's figures into runs/signoff.csv, after a change
# that moves them. RELEASE=1 applies the sign-off command's release bars, under
# which nothing may be open; the release run uses it.
SIGNOFF_FLAGS := -j $(SIGNOFF_JOBS) $(if $(RECORD),--record) $(if $(RELEASE),--release)
OWN_CHECKS_aic_tile := check-floorplan-final scan-shift four-state area-report
OWN_CHECKS_aic_top := test-check-floorplan check-floorplan-final scan-shift four-state area-report flat-timing clock-skew rf-report view-error
OWN_CHECKS_aic_top_eco1 := $(OWN_CHECKS_aic_top)
.PHONY: signoff-level own-checks
signoff:
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_OUT)/*.failed
	$(MAKE) LEVEL=aic_tile handoff
	@$(MAKE) --no-print-directory LEVEL=aic_tile signoff-level own-checks > $(SIGNOFF_OUT)/aic_tile.steps.log 2>&1 & \
	tile=$$!; \
	$(MAKE) LEVEL=aic_top handoff || touch $(SIGNOFF_OUT)/aic_top.handoff.failed; \
	wait $$tile; cat $(SIGNOFF_OUT)/aic_tile.steps.log
	@if [ ! -f $(SIGNOFF_OUT)/aic_top.handoff.failed ]; then \
	  { $(MAKE) --no-print-directory LEVEL=aic_top_eco1 change-handoff > $(SIGNOFF_OUT)/aic_top_eco1.handoff.log 2>&1 \
	    || touch $(SIGNOFF_OUT)/aic_top_eco1.handoff.failed; } & \
	  change=$$!; \
	  $(MAKE) --no-print-directory LEVEL=aic_top own-checks > $(SIGNOFF_OUT)/aic_top.checks.log 2>&1 & \
	  checks=$$!; \
	  $(MAKE) --no-print-directory LEVEL=aic_top signoff-level; \
	  wait $$checks; cat $(SIGNOFF_OUT)/aic_top.checks.log; \
	  wait $$change; tail -n 40 $(SIGNOFF_OUT)/aic_top_eco1.handoff.log; \
	else \
	  touch $(SIGNOFF_OUT)/aic_top_eco1.handoff.failed; \
	fi
	@if [ ! -f $(SIGNOFF_OUT)/aic_top_eco1.handoff.failed ]; then \
	  $(MAKE) --no-print-directory LEVEL=aic_top_eco1 own-checks > $(SIGNOFF_OUT)/aic_top_eco1.checks.log 2>&1 & \
	  checks=$$!; \
	  $(MAKE) --no-print-directory LEVEL=aic_top_eco1 signoff-level; \
	  wait $$checks; cat $(SIGNOFF_OUT)/aic_top_eco1.checks.log; \
	fi
	@failed=$$(cd $(SIGNOFF_OUT) && ls *.failed 2>/dev/null | sed 's/\.failed$$//' | tr '\n' ' '); \
	if [ -n "$$failed" ]; then echo "signoff: failed: $$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# The sign-off command on one level, its summary lines kept in the log
signoff-level:
	@echo "== signoff run signoff/$(LEVEL).toml"
	@signoff run signoff/$(LEVEL).toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(LEVEL) > $(SIGNOFF_OUT)/$(LEVEL).log 2>&1 \
	  || touch $(SIGNOFF_OUT)/signoff.$(LEVEL).failed
	@grep -E '^(PASS|FAIL|N/A|OPEN) ' $(SIGNOFF_OUT)/$(LEVEL).log || true
	@tail -n 1 $(SIGNOFF_OUT)/$(LEVEL).log
	@echo "== make handoff-timing LEVEL=$(LEVEL)"
	@$(MAKE) --no-print-directory LEVEL=$(LEVEL) handoff-timing || touch $(SIGNOFF_OUT)/handoff-timing.$(LEVEL).failed

# The project's own scripts on one level
own-checks:
	@for check in $(OWN_CHECKS_$(LEVEL)); do \
	  echo "== make $$check LEVEL=$(LEVEL)"; \
	  $(MAKE) --no-print-directory LEVEL=$(LEVEL) $$check || touch $(SIGNOFF_OUT)/$$check.$(LEVEL).failed; \
	done

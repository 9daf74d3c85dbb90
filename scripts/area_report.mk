# Area, utilization and Vt report

AREA_DB = $(or $(DB),$(BUILD)/6_final.odb)
AREA_REPORT ?= $(BUILD)/reports/area_report.rpt
AREA_LOG = $(AREA_REPORT:.rpt=.log)
AREA_SPEF ?=
AREA_SDC ?=
AREA_SECTIONS_aic_top := "Utilization" "Logic regions" "Channels" "SLVT share"
AREA_SECTIONS_aic_tile := $(AREA_SECTIONS_aic_top) "Coefficient register file"
AREA_SECTIONS_aic_top_eco1 := $(AREA_SECTIONS_aic_top)

.PHONY: area-report test-area-report

# The report fails on a failed figure, a stopped script or a missing section
area-report:
	@test -n '$(AREA_SECTIONS_$(LEVEL))' || { echo "area-report: no report for LEVEL=$(LEVEL)"; exit 1; }
	@mkdir -p $(dir $(AREA_REPORT))
	@rm -f $(AREA_REPORT) $(AREA_LOG) $(AREA_LOG).status
	@echo "area-report: $(LEVEL) from $(AREA_DB)"
	@{ env LEVEL=$(LEVEL) BUILD_DIR=$(BUILD) DB=$(AREA_DB) SPEF=$(AREA_SPEF) SDC=$(AREA_SDC) REPORT=$(AREA_REPORT) \
	    openroad -threads 2 -no_init -exit scripts/area_report.tcl; echo $$? > $(AREA_LOG).status; } 2>&1 | tee $(AREA_LOG)
	@failed=0; status=$$(cat $(AREA_LOG).status); \
	if [ "$$status" != 0 ]; then echo "area-report: the script stopped with status $$status, see $(AREA_LOG)"; failed=1; fi; \
	if [ ! -f $(AREA_REPORT) ]; then echo "area-report: no report $(AREA_REPORT)"; exit 1; fi; \
	for section in $(AREA_SECTIONS_$(LEVEL)); do \
	  grep -qx "== $$section ==" $(AREA_REPORT) || { echo "area-report: section $$section missing"; failed=1; }; \
	done; \
	tail -n 1 $(AREA_REPORT) | grep -qx 'area_report: PASS' || failed=1; \
	if [ $$failed = 0 ]; then echo "area-report: PASS, $(AREA_REPORT)"; else echo "area-report: FAIL, $(AREA_REPORT)"; exit 1; fi

# Planted faults that the report must fail on, and the lines that it must
# fail with
AREA_FAULTS := build/area/faults
AREA_TILE_DB := build/aic_tile/6_final.odb
AREA_TOP_DB := $(firstword $(wildcard build/aic_top/6_final.odb build/aic_top/3_place.odb))
AREA_CASES := slvt channel crowded read_slack no_parasitics
AREA_RUN_slvt := LEVEL=aic_tile DB=$(AREA_FAULTS)/slvt.odb AREA_SPEF=$(AREA_TILE_DB:.odb=.spef)
AREA_EXPECT_slvt := ^FAIL  SLVT
AREA_RUN_channel := LEVEL=aic_top DB=$(AREA_FAULTS)/channel.odb
AREA_EXPECT_channel := ^FAIL  (channel tile 5 \| tile 4|channel tile 4 \| tile 3|narrowest|widest)
AREA_RUN_crowded := LEVEL=aic_top DB=$(AREA_FAULTS)/crowded.odb
AREA_EXPECT_crowded := ^FAIL  logic regions
AREA_RUN_read_slack := LEVEL=aic_tile DB=$(AREA_TILE_DB) AREA_SDC=tests/cases/area_report_read_slack.sdc
AREA_EXPECT_read_slack := ^FAIL  address to operand worst setup slack -
AREA_RUN_no_parasitics := LEVEL=aic_tile DB=$(AREA_TILE_DB) AREA_SPEF=$(AREA_FAULTS)/missing.spef
AREA_EXPECT_no_parasitics := area_report: no parasitics

test-area-report:
	@test -f $(AREA_TILE_DB) || { echo "test-area-report: no $(AREA_TILE_DB), run make finish LEVEL=aic_tile"; exit 1; }
	@test -n "$(AREA_TOP_DB)" || { echo "test-area-report: build/aic_top holds no placed database"; exit 1; }
	@mkdir -p $(AREA_FAULTS)
	@echo "test-area-report: planting the faults"
	@env SOURCE=$(AREA_TILE_DB) TARGET=$(AREA_FAULTS)/slvt.odb openroad -threads 2 -no_init -exit \
	  tests/cases/area_report_slvt.tcl > $(AREA_FAULTS)/slvt_plant.log 2>&1 \
	  || { echo "test-area-report: could not plant slvt, see $(AREA_FAULTS)/slvt_plant.log"; exit 1; }
	@env SOURCE=$(AREA_TOP_DB) TARGET=$(AREA_FAULTS)/channel.odb openroad -threads 2 -no_init -exit \
	  tests/cases/area_report_channel.tcl > $(AREA_FAULTS)/channel_plant.log 2>&1 \
	  || { echo "test-area-report: could not plant channel, see $(AREA_FAULTS)/channel_plant.log"; exit 1; }
	@env SOURCE=$(AREA_TOP_DB) TARGET=$(AREA_FAULTS)/crowded.odb openroad -threads 2 -no_init -exit \
	  tests/cases/area_report_crowded.tcl > $(AREA_FAULTS)/crowded_plant.log 2>&1 \
	  || { echo "test-area-report: could not plant crowded, see $(AREA_FAULTS)/crowded_plant.log"; exit 1; }
	@grep -h '^area_report_' $(AREA_FAULTS)/*_plant.log
	@rm -f $(AREA_FAULTS)/missing.spef
	@$(foreach case,$(AREA_CASES),\
	  echo "test-area-report: $(case)"; \
	  out=$(AREA_FAULTS)/$(case).out; \
	  if $(MAKE) --no-print-directory area-report $(AREA_RUN_$(case)) AREA_REPORT=$(AREA_FAULTS)/$(case).rpt > $$out 2>&1; then \
	    echo "test-area-report: the report passed the fault $(case), see $$out"; exit 1; fi; \
	  grep -Eq '$(AREA_EXPECT_$(case))' $$out \
	    || { echo "test-area-report: $(case) failed for another reason, see $$out"; exit 1; }; \
	  if grep '^FAIL' $$out | grep -Ev '$(AREA_EXPECT_$(case))'; then \
	    echo "test-area-report: $(case) failed other figures too, see $$out"; exit 1; fi; \
	  echo "test-area-report: $(case) caught: $$(grep -Em 3 '$(AREA_EXPECT_$(case))' $$out | tr -s ' ' | paste -sd ';')";)
	@echo "test-area-report: PASS, $(words $(AREA_CASES)) faults caught"

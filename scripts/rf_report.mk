# Register file and chain report of each tile

# The changed top is reported with LEVEL=aic_top_eco1, and the top with any
# other level
RF_LEVEL := $(if $(filter aic_top_eco1,$(LEVEL)),aic_top_eco1,aic_top)
RF_TOP_NETLIST ?= build/$(RF_LEVEL)/6_final.v
RF_TOP_SPEF ?= build/$(RF_LEVEL)/6_final.spef
RF_TILE_NETLIST ?= build/aic_tile/6_final.v
RF_TILE_SPEF ?= build/aic_tile/6_final.spef
RF_TILE_REPORT ?= build/aic_tile/reports/6_final.rpt
RF_RUN ?= build/rf_report$(if $(filter aic_top,$(RF_LEVEL)),,/$(RF_LEVEL))
RF_REPORT ?= build/$(RF_LEVEL)/reports/rf_report.rpt

.PHONY: rf-report test-rf-report

# One OpenSTA session at each corner, both at once
# Each session's output is removed first, so a session that stops leaves
# no output or one without its last section, and the report fails.
rf-report:
	@mkdir -p $(RF_RUN) $(dir $(RF_REPORT))
	@rm -f $(RF_REPORT) $(RF_RUN)/slow.txt $(RF_RUN)/fast.txt
	@start=$$(date +%s); \
	for corner in slow fast; do \
	  echo "rf-report: $$corner session started, log $(RF_RUN)/$$corner.log"; \
	  { env CORNER=$$corner OUTPUT=$(RF_RUN)/$$corner.txt TOP_NETLIST=$(RF_TOP_NETLIST) TOP_SPEF=$(RF_TOP_SPEF) \
	      TILE_NETLIST=$(RF_TILE_NETLIST) TILE_SPEF=$(RF_TILE_SPEF) TILE_REPORT=$(RF_TILE_REPORT) \
	      sta -threads 1 -no_init -no_splash -exit scripts/rf_report.tcl 2>&1; \
	    echo "rf-report: $$corner session ended with status $$? after $$(( $$(date +%s) - start )) s"; } \
	    | tee $(RF_RUN)/$$corner.log | grep --line-buffered -E '^rf[-_]report' & \
	done; \
	wait; \
	$(PYTHON) scripts/rf_report.py --slow $(RF_RUN)/slow.txt --fast $(RF_RUN)/fast.txt --report $(RF_REPORT) \
	  > $(RF_RUN)/report.log 2>&1; \
	status=$$?; \
	cat $(RF_RUN)/report.log; \
	echo "rf-report: $(RF_REPORT) written after $$(( $$(date +%s) - start )) s"; \
	exit $$status

# Bad session outputs that the report must fail on, each for its own reason
# The good pair was written by rf-report on earlier final databases. Every
# fault is planted in a copy of it.
RF_TEST := build/rf_report/test
RF_CASES := good no_section no_read_path unparsed renamed
RF_PLANT_no_section := sed -i '/^section hop/,/^section done/{/^section done/!d}' $(RF_TEST)/no_section/slow.txt
RF_EXPECT_no_section := section hop missing from $(RF_TEST)/no_section/slow\.txt
RF_PLANT_no_read_path := sed -i -E 's/^read 7 96 64 .*/read 7 96 0 none/' $(RF_TEST)/no_read_path/slow.txt
RF_EXPECT_no_read_path := no read setup path in tile 7 \(96 address, 0 operand registers\)
RF_PLANT_unparsed := sed -i -E 's/^(hop 4 hold [0-9]+ [0-9.]+) /\1ps /' $(RF_TEST)/unparsed/fast.txt
RF_EXPECT_unparsed := $(RF_TEST)/unparsed/fast\.txt line [0-9]+ does not parse: hop 4 hold [0-9]+ [0-9.]+ps [^;]*; \
  hop 4 missing from $(RF_TEST)/unparsed/fast\.txt
RF_PLANT_renamed := sed -i 's/^section hop$$/section hops/' $(RF_TEST)/renamed/fast.txt
RF_EXPECT_renamed := $(RF_TEST)/renamed/fast\.txt line [0-9]+: unknown section hops; section hop missing from $(RF_TEST)/renamed/fast\.txt

test-rf-report:
	@$(foreach case,$(RF_CASES),\
	  rm -rf $(RF_TEST)/$(case); mkdir -p $(RF_TEST)/$(case); \
	  cp tests/cases/rf_report_slow.txt $(RF_TEST)/$(case)/slow.txt; \
	  cp tests/cases/rf_report_fast.txt $(RF_TEST)/$(case)/fast.txt; \
	  $(or $(RF_PLANT_$(case)),true); \
	  if [ $(case) != good ] && cmp -s tests/cases/rf_report_slow.txt $(RF_TEST)/$(case)/slow.txt \
	    && cmp -s tests/cases/rf_report_fast.txt $(RF_TEST)/$(case)/fast.txt; then \
	    echo "test-rf-report: could not plant $(case)"; exit 1; fi; \
	  echo "test-rf-report: $(case)"; \
	  out=$(RF_TEST)/$(case)/report.log; \
	  $(PYTHON) scripts/rf_report.py --slow $(RF_TEST)/$(case)/slow.txt --fast $(RF_TEST)/$(case)/fast.txt \
	    --report $(RF_TEST)/$(case)/rf_report.rpt > $$out 2>&1; \
	  status=$$?; \
	  verdict=$$(tail -n 1 $(RF_TEST)/$(case)/rf_report.rpt 2>/dev/null); \
	  if [ $(case) = good ]; then \
	    [ $$status = 0 ] && echo "$$verdict" | grep -q '^PASS  ' \
	      || { echo "test-rf-report: the good outputs failed, see $$out"; exit 1; }; \
	    echo "test-rf-report: good passed: $$verdict"; \
	  else \
	    [ $$status != 0 ] || { echo "test-rf-report: the report passed the fault $(case), see $$out"; exit 1; }; \
	    echo "$$verdict" | grep -Eqx 'FAIL  register file and chain report \($(RF_EXPECT_$(case))\)' \
	      || { echo "test-rf-report: $(case) failed for another reason: $$verdict"; exit 1; }; \
	    echo "test-rf-report: $(case) caught: $$verdict"; \
	  fi;)
	@echo "test-rf-report: PASS, $(words $(filter-out good,$(RF_CASES))) faults caught"

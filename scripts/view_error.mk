# Error of the top's own timing views against flat timing

# The changed top is compared with LEVEL=aic_top_eco1, and the top with any
# other level
VE_LEVEL := $(if $(filter aic_top_eco1,$(LEVEL)),aic_top_eco1,aic_top)
VE_TOP_NETLIST ?= build/$(VE_LEVEL)/6_final.v
VE_TOP_SPEF ?= build/$(VE_LEVEL)/6_final.spef
VE_TILE_NETLIST ?= build/aic_tile/6_final.v
VE_TILE_SPEF ?= build/aic_tile/6_final.spef
VE_VIEWS ?= build/$(VE_LEVEL)/views
VE_RUN ?= build/view_error$(if $(filter aic_top,$(VE_LEVEL)),,/$(VE_LEVEL))
VE_REPORT ?= build/$(VE_LEVEL)/reports/view_error.rpt
VE_NAME ?= the databases in build/

.PHONY: view-error test-view-error

# Four OpenSTA sessions at once, flat and view at each corner
# Each session's output is removed first, and ends with a line 'end' only
# when it was written in full, so that a session that stops fails the report.
view-error:
	@mkdir -p $(VE_RUN) $(dir $(VE_REPORT))
	@rm -f $(VE_REPORT) $(VE_RUN)/*.txt
	@start=$$(date +%s); \
	for side in flat view; do for corner in slow fast; do \
	  echo "view-error: $$side session at $$corner started, log $(VE_RUN)/$${side}_$$corner.log"; \
	  { env SIDE=$$side CORNER=$$corner OUTPUT=$(VE_RUN)/$${side}_$$corner.txt \
	      TOP_NETLIST=$(VE_TOP_NETLIST) TOP_SPEF=$(VE_TOP_SPEF) TILE_NETLIST=$(VE_TILE_NETLIST) \
	      TILE_SPEF=$(VE_TILE_SPEF) VIEW_LIB=$(VE_VIEWS)/aic_top_$$corner.lib VIEW_SDC=$(VE_VIEWS)/aic_top.views.sdc \
	      sta -threads 1 -no_init -no_splash -exit scripts/view_error.tcl 2>&1; \
	    echo "view-error: $$side session at $$corner ended with status $$? after $$(( $$(date +%s) - start )) s"; } \
	    > $(VE_RUN)/$${side}_$$corner.log & \
	done; done; \
	wait; \
	grep -h '^view[-_]error' $(VE_RUN)/*.log; \
	$(PYTHON) scripts/view_error.py --flat-slow $(VE_RUN)/flat_slow.txt --flat-fast $(VE_RUN)/flat_fast.txt \
	  --view-slow $(VE_RUN)/view_slow.txt --view-fast $(VE_RUN)/view_fast.txt \
	  --lib-slow $(VE_VIEWS)/aic_top_slow.lib --lib-fast $(VE_VIEWS)/aic_top_fast.lib \
	  --sdc $(VE_VIEWS)/aic_top.views.sdc --run "$(VE_NAME)" --report $(VE_REPORT)

# Bad session outputs that the report must fail on, each for its own reason
# The good outputs were written by view-error on the databases of run
# closure_2; the Liberty files are the clock pin of that run's views. Every
# fault is planted in a copy.
VE_TEST := build/view_error/test
VE_CASES := good stopped unparsed foreign lost_port no_tree
VE_PLANT_stopped := sed -i '$$d' $(VE_TEST)/stopped/view_fast.txt
VE_EXPECT_stopped := no last line 'end', so the session stopped early
VE_PLANT_unparsed := sed -i -E 's/^(port img_ready input setup [0-9.]+) /\1ps /' $(VE_TEST)/unparsed/flat_slow.txt
VE_EXPECT_unparsed := flat_slow\.txt line [0-9]+: '[0-9.]+ps' is not a slack
VE_PLANT_foreign := sed -i 's/^sinks clk rise/sinks clk_div rise/' $(VE_TEST)/foreign/flat_fast.txt
VE_EXPECT_foreign := flat_fast\.txt line [0-9]+: unparsed line 'sinks clk_div rise
VE_PLANT_lost_port := sed -i '/^port pix_ready /d' $(VE_TEST)/lost_port/view_slow.txt
VE_EXPECT_lost_port := the view side at slow lists other ports: pix_ready
VE_PLANT_no_tree := sed -i 's/max_clock_tree_path/max_clock_path/' $(VE_TEST)/no_tree/top_fast.lib
VE_EXPECT_no_tree := pin clk lacks a min or max clock tree path

test-view-error:
	@$(foreach case,$(VE_CASES),\
	  rm -rf $(VE_TEST)/$(case); mkdir -p $(VE_TEST)/$(case); \
	  for side in flat view; do for corner in slow fast; do \
	    cp tests/cases/view_error_$${side}_$$corner.txt $(VE_TEST)/$(case)/$${side}_$$corner.txt; done; done; \
	  cp tests/cases/view_error_top_slow.lib $(VE_TEST)/$(case)/top_slow.lib; \
	  cp tests/cases/view_error_top_fast.lib $(VE_TEST)/$(case)/top_fast.lib; \
	  $(or $(VE_PLANT_$(case)),true); \
	  if [ $(case) != good ] && diff -q -r -x '*.log' -x '*.rpt' $(VE_TEST)/good $(VE_TEST)/$(case) >/dev/null; then \
	    echo "test-view-error: could not plant $(case)"; exit 1; fi; \
	  out=$(VE_TEST)/$(case)/report.log; \
	  $(PYTHON) scripts/view_error.py --flat-slow $(VE_TEST)/$(case)/flat_slow.txt --flat-fast $(VE_TEST)/$(case)/flat_fast.txt \
	    --view-slow $(VE_TEST)/$(case)/view_slow.txt --view-fast $(VE_TEST)/$(case)/view_fast.txt \
	    --lib-slow $(VE_TEST)/$(case)/top_slow.lib --lib-fast $(VE_TEST)/$(case)/top_fast.lib \
	    --sdc constraints/aic_top.func.sdc --run test --report $(VE_TEST)/$(case)/view_error.rpt > $$out 2>&1; \
	  status=$$?; \
	  verdict=$$(tail -n 1 $$out); \
	  if [ $(case) = good ]; then \
	    [ $$status = 0 ] || { echo "test-view-error: the good outputs failed, see $$out"; exit 1; }; \
	    echo "test-view-error: good passed: $$verdict"; \
	  else \
	    [ $$status != 0 ] || { echo "test-view-error: the report passed the fault $(case), see $$out"; exit 1; }; \
	    echo "$$verdict" | grep -Eq "^view-error: FAIL .*$(VE_EXPECT_$(case))" \
	      || { echo "test-view-error: $(case) failed for another reason: $$verdict"; exit 1; }; \
	    echo "test-view-error: $(case) caught: $$verdict"; \
	  fi;)
	@echo "test-view-error: PASS, $(words $(filter-out good,$(VE_CASES))) faults caught"

# Release 1.1: the saturated-value count, made as an ECO on the top of release 1.0.1

CHANGE := build/aic_top_eco1
CHANGE_SOURCES := $(CHANGE)/src
CHANGE_PATCHES := $(wildcard $(addprefix eco/,rtl.patch model.patch bench.patch design.patch))
CHANGE_RTL := $(shell tclsh scripts/setting.tcl flow/aic_top_eco1.cfg.tcl 'design(rtl)')
CHANGE_SETTINGS := flow/aic_top.cfg.tcl flow/aic_top_eco1.cfg.tcl

# The changed top is finished, streamed and handed off as the top is, from the
# ECO's database
ECO_LAST_aic_top_eco1 := change
MACRO_GDS_aic_top_eco1 := build/aic_tile/6_final.gds
GDS_EMPTY_aic_top_eco1 := fakeram_*

.PHONY: change-sources change-synth change-patch change

# Copy the sources and apply the patches
# A patch must apply exactly, with no fuzz and no offset hunk left unapplied.
change-sources:
	@rm -rf $(CHANGE_SOURCES) && mkdir -p $(CHANGE_SOURCES) $(CHANGE)/logs
	@cp -r rtl model tb design.json $(CHANGE_SOURCES)/
	@for patch in $(CHANGE_PATCHES); do \
	  if patch -d $(CHANGE_SOURCES) -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -r - < $$patch \
	      > $(CHANGE)/logs/$$(basename $$patch).log 2>&1; then \
	    echo "change-sources: $$patch applied"; \
	  else \
	    cat $(CHANGE)/logs/$$(basename $$patch).log; echo "change-sources: $$patch does not apply cleanly"; exit 1; \
	  fi; \
	done

# Synthesize the patched RTL with the top's synthesis, as the reference of
# the equivalence check
change-synth: change-sources
	@$(STAGE) --name aic_top_eco1/synth --stamp $(CHANGE)/synth.stamp --log $(CHANGE)/logs/synth.log \
	  --report $(CHANGE)/reports/synth.rpt --outputs $(CHANGE)/synth.v \
	  --inputs flow/synth.tcl flow/asap7.tcl $(wildcard flow/*.script) scripts/setting.tcl $(CHANGE_SETTINGS) $(CHANGE_RTL) \
	  --settings flow/aic_top.cfg.tcl:Synthesis \
	  -- env LEVEL=aic_top_eco1 BUILD_DIR=$(CHANGE) yosys -c flow/synth.tcl

# Map the patch logic to cells
change-patch: change-synth
	@$(STAGE) --name aic_top_eco1/patch --stamp $(CHANGE)/patch.stamp --log $(CHANGE)/logs/patch.log \
	  --outputs $(CHANGE)/patch.json $(CHANGE)/patch.v \
	  --inputs flow/aic_top_eco1/patch_synth.tcl flow/aic_top_eco1/patch.sv flow/asap7.tcl $(wildcard flow/*.script) \
	    $(CHANGE_SETTINGS) $(CHANGE)/abc.constr \
	  --settings flow/aic_top.cfg.tcl:Synthesis \
	  -- env LEVEL=aic_top_eco1 BUILD_DIR=$(CHANGE) yosys -c flow/aic_top_eco1/patch_synth.tcl

# Apply the change to the final top of release 1.0.1
CHANGE_START := build/aic_top/6_final
change: change-patch
	$(MAKE) LEVEL=aic_top finish
	@$(STAGE) --name aic_top_eco1/change --stamp $(CHANGE)/5_change.stamp --log $(CHANGE)/logs/5_change.log \
	  --report $(CHANGE)/reports/5_change.rpt --outputs $(CHANGE)/5_change.odb $(CHANGE)/scan_chains.txt \
	  --inputs flow/aic_top_eco1/change.tcl flow/backend.tcl flow/fences.tcl flow/report.tcl $(SESSION) $(CHANGE_SETTINGS) \
	    $(CHANGE)/patch.json $(CHANGE_START).odb $(CHANGE_START).spef build/aic_top/scan_chains.txt \
	  --settings flow/aic_top_eco1.cfg.tcl:Finish --values THREADS=$(BACKEND_THREADS) \
	  -- env LEVEL=aic_top_eco1 BUILD_DIR=$(CHANGE) START=$(CHANGE_START) START_CHAINS=build/aic_top/scan_chains.txt $(BACKEND) flow/aic_top_eco1/change.tcl

# Release 1.1: the saturated-value count, made as an ECO on the top of release 1.0.1

CHANGE := build/aic_top_eco1
CHANGE_SOURCES := $(CHANGE)/src
CHANGE_PATCHES := $(wildcard $(addprefix eco/,rtl.patch model.patch bench.patch design.patch))
CHANGE_RTL := $(shell tclsh scripts/setting.tcl flow/aic_top_eco1.cfg.tcl 'design(rtl)')
CHANGE_SETTINGS := flow/aic_top.cfg.tcl flow/aic_top_eco1.cfg.tcl


.PHONY: change-sources change-synth change-patch change change-finish change-views change-handoff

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
	  --report $(CHANGE)/reports/5_change.rpt --outputs $(CHANGE)/5_change.odb $(CHANGE)/scan_chains.txt $(CHANGE)/change_cells.txt \
	  --inputs flow/aic_top_eco1/change.tcl flow/aic_top_eco1/access.tcl flow/backend.tcl flow/fences.tcl flow/report.tcl $(SESSION) $(CHANGE_SETTINGS) \
	    $(CHANGE)/patch.json $(CHANGE)/synth.v $(CHANGE_START).odb $(CHANGE_START).spef build/aic_top/scan_chains.txt \
	  --settings flow/aic_top_eco1.cfg.tcl:Finish --values THREADS=$(BACKEND_THREADS) \
	  -- env LEVEL=aic_top_eco1 BUILD_DIR=$(CHANGE) START=$(CHANGE_START) START_CHAINS=build/aic_top/scan_chains.txt $(BACKEND) flow/aic_top_eco1/change.tcl

# Outputs, extraction and the final report of the changed top
# The design keeps its name, aic_top, so the GDS's top cell is aic_top.
change-finish: change
	@$(STAGE) --name aic_top_eco1/finish --stamp $(CHANGE)/6_final.stamp --log $(CHANGE)/logs/6_final.log \
	  --report $(CHANGE)/reports/6_final.rpt --outputs $(CHANGE)/6_final.odb $(CHANGE)/6_final.def $(CHANGE)/6_final.v $(CHANGE)/6_final.spef \
	  --inputs flow/finish.tcl flow/backend.tcl flow/fences.tcl flow/report.tcl $(SESSION) $(CHANGE_SETTINGS) $(CHANGE)/5_change.odb \
	  --settings flow/aic_top.cfg.tcl:Finish flow/aic_top.cfg.tcl:Routing --values THREADS=$(BACKEND_THREADS) \
	  -- env LEVEL=aic_top_eco1 BUILD_DIR=$(CHANGE) SOURCE=$(CHANGE)/5_change.odb $(BACKEND) flow/finish.tcl
	@$(STAGE) --name aic_top_eco1/gds --stamp $(CHANGE)/6_final_gds.stamp --log $(CHANGE)/logs/6_final_gds.log \
	  --outputs $(CHANGE)/6_final.gds \
	  --inputs flow/stream_gds.py $(CHANGE)/6_final.def $(KIT)/KLayout/asap7.lyt $(KIT)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(CELL_GDS) \
	    $(MACRO_LEFS) build/aic_tile/6_final.gds \
	  -- $(PYTHON_EXE) flow/stream_gds.py --def $(CHANGE)/6_final.def --top aic_top --tech $(KIT)/KLayout/asap7.lyt \
	    --lef $(KIT)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) build/aic_tile/6_final.gds \
	    --allow-empty 'fakeram_*' --out $(CHANGE)/6_final.gds

# Hand-off views of the changed top, as make handoff writes the top's
# The views are written as the top's, since the block keeps the name aic_top,
# one session a corner.
change-views: change-finish
	@for corner in slow typical fast; do \
	  abstract=; [ $$corner = slow ] && abstract=$(CHANGE)/views/aic_top.lef; \
	  $(STAGE) --name aic_top_eco1/views_$$corner --stamp $(CHANGE)/views/$$corner.stamp --log $(CHANGE)/logs/views_$$corner.log \
	    --outputs $(CHANGE)/views/aic_top_$$corner.lib $$abstract \
	    --inputs flow/views.tcl flow/asap7.tcl flow/aic_top.cfg.tcl constraints/aic_top.func.sdc /opt/signoff/sdc.tcl \
	      $(CHANGE)/6_final.odb $(CHANGE)/6_final.spef $$(tclsh scripts/setting.tcl flow/aic_top.cfg.tcl "design(macro_libs,$$corner)") \
	    --settings flow/aic_top.cfg.tcl:Views --values SOURCE=$(CHANGE)/6_final.odb \
	    -- env LEVEL=aic_top BUILD_DIR=$(CHANGE) CORNER=$$corner SOURCE=$(CHANGE)/6_final.odb $(OPENROAD) flow/views.tcl || exit 1; \
	done

change-handoff: change-views
	@rm -rf $(CHANGE)/handoff && mkdir -p $(CHANGE)/handoff
	cp $(CHANGE)/6_final.gds $(CHANGE)/6_final.v $(CHANGE)/6_final.spef $(CHANGE)/views/aic_top.lef \
	  $(foreach corner,slow typical fast,$(CHANGE)/views/aic_top_$(corner).lib) $(CHANGE)/handoff/
	$(MAKE) LEVEL=aic_top_eco1 handoff-sdc
	$(PYTHON) scripts/handoff_manifest.py --folder $(CHANGE)/handoff --level aic_top_eco1 --run "$(RUN)"
	@ls -l $(CHANGE)/handoff

# Pictures of the east band before and after the change
CHANGE_IMAGES := doc/images/aic_top_eco1_east_band
.PHONY: change-images
change-images:
	@test -f $(CHANGE)/6_final.odb || { echo "change-images: no $(CHANGE)/6_final.odb"; exit 1; }
	@mkdir -p $(CHANGE)/image doc/images
	env QT_QPA_PLATFORM=offscreen SOURCE=$(CHANGE_START).odb IMAGE=$(abspath $(CHANGE)/image/before.png) WIDTH=400 \
	  timeout 600 openroad -gui flow/aic_top_eco1/band_image.tcl
	env QT_QPA_PLATFORM=offscreen SOURCE=$(CHANGE)/6_final.odb CELLS=$(CHANGE)/change_cells.txt \
	  IMAGE=$(abspath $(CHANGE)/image/after.png) WIDTH=400 timeout 600 openroad -gui flow/aic_top_eco1/band_image.tcl
	convert $(CHANGE)/image/before.png -colors 32 PNG8:$(CHANGE_IMAGES)_before.png
	convert $(CHANGE)/image/after.png -colors 32 PNG8:$(CHANGE_IMAGES)_after.png
	@ls -l $(CHANGE_IMAGES)_before.png $(CHANGE_IMAGES)_after.png

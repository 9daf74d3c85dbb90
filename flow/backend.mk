# Clock tree, routing and finish

# The back-end stages run on a fixed number of threads, because the detailed
# router's result depends on it.
BACKEND_THREADS ?= 6
BACKEND := openroad -threads $(BACKEND_THREADS) -no_init -exit
TREE := $(wildcard flow/$(LEVEL)/clock_tree.tcl)

.PHONY: cts_legal cts route eco eco2 finish layout-image handoff

# Clock tree and timing repair
cts_legal: place
	@$(STAGE) --name $(LEVEL)/cts_legal --stamp $(BUILD)/4_1_cts_legal.stamp --log $(BUILD)/logs/4_1_cts_legal.log \
	  --report $(BUILD)/reports/4_cts_tree.rpt --outputs $(BUILD)/4_1_cts_legal.odb \
	  --inputs flow/cts.tcl flow/backend.tcl flow/fences.tcl flow/report.tcl $(TREE) $(SESSION) $(BUILD)/3_place.odb \
	  --settings "$(SETTINGS):Clock tree" --values THREADS=$(BACKEND_THREADS) \
	  -- env $(RUN_ENV) $(BACKEND) flow/cts.tcl

# Mirroring, checks and reports in a session of its own
cts: cts_legal
	@$(STAGE) --name $(LEVEL)/cts --stamp $(BUILD)/4_cts.stamp --log $(BUILD)/logs/4_cts.log \
	  --report $(BUILD)/reports/4_cts.rpt --outputs $(BUILD)/4_cts.odb \
	  --inputs flow/cts_mirror.tcl flow/backend.tcl flow/fences.tcl flow/report.tcl $(SESSION) $(BUILD)/4_1_cts_legal.odb \
	  --settings "$(SETTINGS):Clock tree" --values THREADS=$(BACKEND_THREADS) \
	  -- env $(RUN_ENV) $(BACKEND) flow/cts_mirror.tcl

# Global and detailed routing
route: cts
	@$(STAGE) --name $(LEVEL)/route --stamp $(BUILD)/5_route.stamp --log $(BUILD)/logs/5_route.log \
	  --report $(BUILD)/reports/5_route.rpt --outputs $(BUILD)/5_route.odb $(BUILD)/5_route.spef \
	  --inputs flow/route.tcl flow/backend.tcl flow/fences.tcl flow/report.tcl $(SESSION) $(BUILD)/4_cts.odb \
	  --settings $(SETTINGS):Routing --values THREADS=$(BACKEND_THREADS) \
	  -- env $(RUN_ENV) $(BACKEND) flow/route.tcl

# Timing repair on the extracted routed wires
LEVEL_ECO := $(wildcard flow/$(LEVEL)/eco.tcl)
eco: route
	@$(STAGE) --name $(LEVEL)/eco --stamp $(BUILD)/5_eco.stamp --log $(BUILD)/logs/5_eco.log \
	  --report $(BUILD)/reports/5_eco.rpt --outputs $(BUILD)/5_eco.odb $(BUILD)/5_eco.spef \
	  --inputs flow/eco.tcl flow/backend.tcl flow/fences.tcl flow/report.tcl $(LEVEL_ECO) $(SESSION) $(BUILD)/5_route.odb $(BUILD)/5_route.spef \
	  --settings $(SETTINGS):Routing $(SETTINGS):Finish --values THREADS=$(BACKEND_THREADS) \
	  -- env $(RUN_ENV) $(BACKEND) flow/eco.tcl

# A second round on the first round's routed and extracted wires, for a
# level whose first round rerouted enough nets to leave new misses
eco2: eco
	@$(STAGE) --name $(LEVEL)/eco2 --stamp $(BUILD)/5_eco2.stamp --log $(BUILD)/logs/5_eco2.log \
	  --report $(BUILD)/reports/5_eco2.rpt --outputs $(BUILD)/5_eco2.odb $(BUILD)/5_eco2.spef \
	  --inputs flow/eco.tcl flow/backend.tcl flow/fences.tcl flow/report.tcl $(SESSION) $(BUILD)/5_eco.odb $(BUILD)/5_eco.spef \
	  --settings $(SETTINGS):Routing $(SETTINGS):Finish --values THREADS=$(BACKEND_THREADS) \
	  -- env $(RUN_ENV) ECO_SOURCE=$(BUILD)/5_eco ECO_RESULT=5_eco2 $(BACKEND) flow/eco.tcl

# Outputs, extraction and the final report
ECO_LAST_aic_top := eco2
ECO_LAST := $(or $(ECO_LAST_$(LEVEL)),eco)
FINISH_SOURCE := $(BUILD)/5_$(ECO_LAST).odb
KIT := $(FLOW_HOME)/platforms/asap7
CELL_LEFS := $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MACRO_LEFS := $(shell tclsh scripts/setting.tcl $(SETTINGS) 'design(macro_lefs)')
# The kit ships no layout of the fakeram macros, so they stay empty cells in
# the top's GDS, black boxes to the decks.
MACRO_GDS_aic_top := build/aic_tile/6_final.gds
GDS_EMPTY_aic_top := fakeram_*
MACRO_GDS := $(MACRO_GDS_$(LEVEL))
GDS_EMPTY := $(GDS_EMPTY_$(LEVEL))
finish: $(ECO_LAST)
	@$(STAGE) --name $(LEVEL)/finish --stamp $(BUILD)/6_final.stamp --log $(BUILD)/logs/6_final.log \
	  --report $(BUILD)/reports/6_final.rpt --outputs $(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef \
	  --inputs flow/finish.tcl flow/backend.tcl flow/fences.tcl flow/report.tcl $(SESSION) $(FINISH_SOURCE) \
	  --settings $(SETTINGS):Finish $(SETTINGS):Routing --values THREADS=$(BACKEND_THREADS) SOURCE=$(FINISH_SOURCE) \
	  -- env $(RUN_ENV) SOURCE=$(FINISH_SOURCE) $(BACKEND) flow/finish.tcl
	@$(STAGE) --name $(LEVEL)/gds --stamp $(BUILD)/6_final_gds.stamp --log $(BUILD)/logs/6_final_gds.log \
	  --outputs $(BUILD)/6_final.gds \
	  --inputs flow/stream_gds.py $(BUILD)/6_final.def $(KIT)/KLayout/asap7.lyt $(KIT)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(CELL_GDS) \
	    $(MACRO_LEFS) $(MACRO_GDS) \
	  -- $(PYTHON_EXE) flow/stream_gds.py --def $(BUILD)/6_final.def --top $(LEVEL) --tech $(KIT)/KLayout/asap7.lyt \
	    --lef $(KIT)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) $(MACRO_GDS) \
	    $(if $(GDS_EMPTY),--allow-empty '$(GDS_EMPTY)') --out $(BUILD)/6_final.gds

# Picture of the routed level for the documents
IMAGE := doc/images/$(LEVEL)_routed.png
layout-image:
	@test -f $(BUILD)/6_final.odb || { echo "layout-image: no $(BUILD)/6_final.odb, run make finish"; exit 1; }
	@mkdir -p $(dir $(IMAGE)) $(BUILD)/image
	env QT_QPA_PLATFORM=offscreen SOURCE=$(BUILD)/6_final.odb IMAGE=$(BUILD)/image/full.png WIDTH=1000 \
	  openroad -threads 1 -no_init -exit flow/layout_image.tcl
	convert $(BUILD)/image/full.png -colors 64 $(IMAGE)
	@size=$$(stat -c %s $(IMAGE)); echo "layout-image: $(IMAGE), $$size bytes"; \
	  test $$size -le 307200 || { echo "layout-image: $(IMAGE) is over 300 KB"; exit 1; }

# Hand-off views of the routed level: GDS, abstract, Liberty for each corner,
# netlist, parasitics and constraints
HANDOFF := $(BUILD)/handoff
RUN ?= $(LEVEL) build of $(shell date -u +%Y-%m-%d)
handoff: finish
	$(MAKE) LEVEL=$(LEVEL) views
	@test -f $(BUILD)/views/$(LEVEL).lef || { echo "handoff: no abstract"; exit 1; }
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	cp $(BUILD)/6_final.gds $(BUILD)/6_final.v $(BUILD)/6_final.spef $(BUILD)/views/$(LEVEL).lef \
	  $(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/$(LEVEL)_$(corner).lib) $(HANDOFF)/
	$(MAKE) LEVEL=$(LEVEL) handoff-sdc
	$(PYTHON) scripts/handoff_manifest.py --folder $(HANDOFF) --level $(LEVEL) --run "$(RUN)"
	@ls -l $(HANDOFF)

# Fill, final database, parasitics, GDS and hand-off views of a routed level. The
# top-level Makefile includes this file for the LEVEL targets. The level's own sub-make
# reads it after stages.mk and route.mk, whose variables it reuses.

ifndef DESIGN_CONFIG

FINISH_MAKE = $(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/stages.mk -f $(PROJECT_ROOT)/flow/route.mk \
  -f $(PROJECT_ROOT)/flow/finish.mk PROJECT_ROOT=$(PROJECT_ROOT) NUM_CORES=$(NUM_CORES)

.PHONY: finish-lane finish-top picture-routed-lane picture-routed-top

finish-lane:
	+$(FINISH_MAKE) $(LANE) finish views

# The top's GDS takes the finished lane's layout, and its timing the lane's views
finish-top: finish-lane
	+$(FINISH_MAKE) $(TOP) finish views

# Pictures of the routed metals, from the GDS
picture-routed-lane:
	+$(FINISH_MAKE) $(LANE) PICTURE_WIDTH=900 routed-picture

picture-routed-top:
	+$(FINISH_MAKE) $(TOP) PICTURE_WIDTH=2400 routed-picture

else

# The fill cells of the platform's stock flow, in every threshold flavour in use, since
# a gap is filled only with cells of its neighbours' implant
FILL_MASTERS = FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10
export FILL_CELLS = $(foreach vt,$(ASAP7_VT),$(foreach master,$(FILL_MASTERS),$(master)_ASAP7_75t_$(vt)))

CELL_GDS = $(foreach vt,$(ASAP7_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
BLOCK_GDS = $(foreach block,$(HARD_BLOCKS),$(PROJECT_ROOT)/build/$(block)/final.gds)
LAYER_MAP = $(PLATFORM_DIR)/KLayout/asap7.lyt
# The kit has no layout for its fakeram macros, so they stay empty cells in the GDS
EMPTY_CELLS = fakeram7_.*

FINISH_CORNERS = slow typical fast
FINAL = $(addprefix $(RESULTS)/,final.odb final.def final.v $(foreach corner,$(FINISH_CORNERS),final_$(corner).spef))
VIEWS = $(RESULTS)/$(DESIGN_NAME).lef $(foreach corner,$(FINISH_CORNERS),$(RESULTS)/$(DESIGN_NAME)_$(corner).lib)

.PHONY: finish views routed-picture

finish: $(FINAL) $(RESULTS)/final.gds
# Compressed copies of the views, as the repository keeps them under views/
VIEW_COPIES = $(patsubst $(RESULTS)/%,$(RESULTS)/views/%.gz,$(VIEWS))
views: $(VIEWS) $(VIEW_COPIES)
routed-picture: $(RESULTS)/final.png

# A level with ECO modes finishes the ECO's database, the others the routed one
export FINISH_SOURCE = $(if $(strip $(ECO_MODES)),eco,route)
$(FINAL) &: $(call stamp,$(RESULTS),finish,$(ROUTE_RESULTS)/$(FINISH_SOURCE).odb flow/common/finish.tcl $(COMMON) \
  $(ROUTE_COMMANDS) $(LEVEL_SETTINGS) $(BLOCK_VIEWS))
	$(PNR) flow/common/finish.tcl 2>&1 | tee $(LOGS)/finish.log

$(RESULTS)/final.gds: $(call stamp,$(RESULTS),gds,$(RESULTS)/final.def scripts/gds_merge.py $(BLOCK_GDS) $(LEVEL_SETTINGS) \
  $(ADDITIONAL_LEFS))
	cd $(PROJECT_ROOT) && $(PYTHON_EXE) scripts/gds_merge.py --def $(RESULTS)/final.def --layer-map $(LAYER_MAP) \
	  --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(ADDITIONAL_LEFS) --gds $(CELL_GDS) \
	  $(addprefix --block ,$(BLOCK_GDS)) \
	  --allow-empty '$(EMPTY_CELLS)' --output $@ 2>&1 | tee $(LOGS)/gds.log

# Views of a hardened level for the one above, from the finished layout. Each corner's
# Liberty is written in a session of its own, and all of them again when one's inputs change.
# Each reads the hardened blocks inside by their views of the same corner.
export VIEW_SDC ?= $(SDC_DIR)/view.sdc
BLOCK_VIEW = $(foreach block,$(HARD_BLOCKS),$(PROJECT_ROOT)/build/$(block)/$(block)_$(1).lib)

$(RESULTS)/$(DESIGN_NAME).lef: $(call stamp,$(RESULTS),abstract,$(RESULTS)/final.odb flow/common/abstract.tcl $(COMMON) \
  $(LEVEL_SETTINGS) $(BLOCK_VIEWS))
	$(PNR) flow/common/abstract.tcl 2>&1 | tee $(LOGS)/abstract.log

$(RESULTS)/$(DESIGN_NAME)_%.lib: $(call stamp,$(RESULTS),timing_views,$(RESULTS)/final.odb \
  $(foreach corner,$(FINISH_CORNERS),$(RESULTS)/final_$(corner).spef $(call BLOCK_VIEW,$(corner))) $(VIEW_SDC) \
  flow/common/timing_view.tcl $(COMMON) $(LEVEL_SETTINGS) $(BLOCK_VIEWS))
	export VIEW_CORNER=$* VIEW_BLOCK_LIBS='$(call BLOCK_VIEW,$*)'; $(PNR) flow/common/timing_view.tcl 2>&1 | tee $(LOGS)/timing_view_$*.log

# No name or date in the header, so that the same view gives the same file, and no line
# naming the tool that wrote it
$(RESULTS)/views/%.gz: $(RESULTS)/%
	mkdir -p $(@D)
	sed -e '1{/generated-by: /d}' $< | gzip -n -c > $@

$(RESULTS)/final.png: $(call stamp,$(RESULTS),routed_picture,$(RESULTS)/final.gds scripts/gds_picture.py)
	cd $(PROJECT_ROOT) && $(PYTHON_EXE) scripts/gds_picture.py --gds $(RESULTS)/final.gds --width $(PICTURE_WIDTH) --output $@

endif

# Hand-off to chip integration: layout, views, netlists, parasitics and constraints of both
# levels in one folder, with a manifest. Included by the top-level Makefile.

.PHONY: handoff

HANDOFF = $(PROJECT_ROOT)/build/handoff
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func_hi func_lo shift view
PYTHON_EXE ?= python3

# make handoff only copies finished files, and never runs a flow stage: a missing one stops
# it with the name of the target that builds it. HANDOFF_BUILD can point at another
# checkout's build folder.
HANDOFF_BUILD ?= $(PROJECT_ROOT)/build

# Each entry is the file in the hand-off, its source and the target that makes the source
# (a dash for a committed file)
HANDOFF_ENTRIES = gds/mlp_top.gds:$(HANDOFF_BUILD)/mlp_top/final.gds:finish-top

define handoff_level
HANDOFF_ENTRIES += lef/$(1).lef:$(HANDOFF_BUILD)/$(1)/$(1).lef:finish-$(2)
HANDOFF_ENTRIES += $(foreach corner,$(HANDOFF_CORNERS),lib/$(1)_$(corner).lib:$(HANDOFF_BUILD)/$(1)/$(1)_$(corner).lib:finish-$(2))
HANDOFF_ENTRIES += netlist/$(1).synth.v:$(HANDOFF_BUILD)/$(1)/synth.v:synth-$(2)
HANDOFF_ENTRIES += netlist/$(1).final.v:$(HANDOFF_BUILD)/$(1)/final.v:finish-$(2)
HANDOFF_ENTRIES += $(foreach corner,$(HANDOFF_CORNERS),spef/$(1)_$(corner).spef:$(HANDOFF_BUILD)/$(1)/final_$(corner).spef:finish-$(2))
HANDOFF_ENTRIES += $(foreach mode,$(HANDOFF_MODES),sdc/$(1)_$(mode).sdc:$(PROJECT_ROOT)/constraints/$(2)/$(mode).sdc:-)
endef

$(eval $(call handoff_level,mlp_lane,lane))
$(eval $(call handoff_level,mlp_top,top))

handoff_field = $(word $(2),$(subst :, ,$(1)))
HANDOFF_FILES = $(foreach entry,$(HANDOFF_ENTRIES),$(HANDOFF)/$(call handoff_field,$(entry),1))

# The top's view sessions count the ports whose arcs pass through an SRAM
HANDOFF_MACRO_PATHS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BUILD)/mlp_top/reports/view_macro_paths_$(corner).txt)

# A copy is renewed when its source is newer. A missing source has only the rule below,
# which fails.
define handoff_copy
$(HANDOFF)/$(call handoff_field,$(1),1): $(call handoff_field,$(1),2)
	@echo "handoff: $$< to $$@"
	@mkdir -p $$(@D)
	@cp $$< $$@.part
	@mv $$@.part $$@

$(call handoff_field,$(1),2):
	@echo "handoff: $$@ is missing, and $(if $(filter -,$(call handoff_field,$(1),3)),is committed,make $(call handoff_field,$(1),3) builds it)"
	@exit 1
endef

$(foreach entry,$(HANDOFF_ENTRIES),$(eval $(call handoff_copy,$(entry))))

$(HANDOFF_MACRO_PATHS):
	@echo "handoff: $@ is missing, and make finish-top writes it with the top's views"
	@exit 1

# The manifest is written on every call, since the commit can change without any file
handoff: $(HANDOFF_FILES) $(HANDOFF_MACRO_PATHS)
	@cd $(PROJECT_ROOT) && $(PYTHON_EXE) scripts/handoff_manifest.py --folder $(HANDOFF) --build $(HANDOFF_BUILD) \
	  $(foreach entry,$(HANDOFF_ENTRIES),--entry $(subst :, ,$(entry))) \
	  $(foreach corner,$(HANDOFF_CORNERS),--macro-paths lib/mlp_top_$(corner).lib $(HANDOFF_BUILD)/mlp_top/reports/view_macro_paths_$(corner).txt)

# The views that the repository keeps under views/, from the finished build of both levels
COMMITTED_VIEWS = $(foreach level,mlp_lane mlp_top,$(PROJECT_ROOT)/build/$(level)/views/$(level).lef.gz \
  $(foreach corner,$(HANDOFF_CORNERS),$(PROJECT_ROOT)/build/$(level)/views/$(level)_$(corner).lib.gz))

.PHONY: views-commit
views-commit: $(COMMITTED_VIEWS)
	mkdir -p $(PROJECT_ROOT)/views
	cp $(COMMITTED_VIEWS) $(PROJECT_ROOT)/views/

$(COMMITTED_VIEWS):
	@echo "views-commit: $@ is missing, and make finish-lane finish-top builds it"
	@exit 1

# Stages of one level, from RTL to global placement

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

include $(PROJECT_ROOT)/tools/tools.mk
include $(PROJECT_ROOT)/flow/common/platform.mk
include $(DESIGN_CONFIG)

export PROJECT_ROOT
export NUM_CORES
export RESULTS = $(PROJECT_ROOT)/build/$(DESIGN_NAME)
export SYNTH_RESULTS = $(RESULTS)
export SYNTH_REPORTS = $(RESULTS)/reports
export SYNTH_LIB_FILES = $(SLOW_LIB_FILES) $(SYNTH_MACRO_LIBS)
export SYNTH_LEF_FILES = $(SC_LEF)
export SYNTH_DONT_USE = $(DONT_USE_CELLS) SDF*
export SYNTH_EFFORT
export SYNTH_SDC_FILE = $(SYNTH_SDC)

COMMON = $(addprefix flow/common/,views.tcl checks.tcl)
FLOORPLAN_SCRIPTS = $(COMMON) $(addprefix flow/common/,floorplan.tcl pins.tcl scan_swap.tcl) $(wildcard $(dir $(DESIGN_CONFIG))*.tcl)
PLACE_SCRIPTS = $(COMMON) $(addprefix flow/common/,place.tcl scan_stitch.tcl)
LOGS = $(RESULTS)/logs
PNR = cd $(PROJECT_ROOT) && mkdir -p $(LOGS) && $(PNR_CMD)

PYTHON_EXE ?= python3

# Content stamps. Each stage depends on a stamp of its inputs' content, which
# scripts/stamp.sh rewrites only when that content changed, so that a new date alone
# (a checkout, a fresh clone on a kept build folder, an upstream stage that wrote the
# same bytes again) reruns nothing. The stamp's rule runs on every call once its inputs
# are up to date; under make -n it only reports a change and writes nothing. Every stage
# lists all the files it reads, since an upstream stage that gives the same output no
# longer reruns it.
FORCE:

define stamp_rule
$(1): $(2) FORCE
	+@cd $(PROJECT_ROOT) && scripts/stamp.sh $(if $(findstring n,$(firstword -$(MAKEFLAGS))),--dry-run) \
	  $$@ $(sort $(patsubst $(PROJECT_ROOT)/%,%,$(2)))
endef

# $(call stamp,DIR,STAGE,INPUTS) defines the stamp DIR/stamps/STAGE.sha256 of INPUTS and names it
stamp = $(eval $(call stamp_rule,$(1)/stamps/$(2).sha256,$(3)))$(1)/stamps/$(2).sha256

# Settings that every stage reads, and the views of the level's hard blocks
LEVEL_SETTINGS = $(DESIGN_CONFIG) $(PROJECT_ROOT)/flow/common/platform.mk
BLOCK_VIEWS = $(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS) $(ADDITIONAL_FAST_LIBS)

.PHONY: synth floorplan place timing check check-selftest equivalence picture

synth: $(RESULTS)/synth.v
floorplan: $(RESULTS)/floorplan.odb
place: $(RESULTS)/placed.odb
timing: $(RESULTS)/reports/timing_summary.txt
picture: $(RESULTS)/placed.png

$(RESULTS)/synth.v: $(call stamp,$(RESULTS),synth,$(VERILOG_FILES) $(SYNTH_SDC) $(SYNTH_SCRIPT) $(LEVEL_SETTINGS) \
  $(PROJECT_ROOT)/tools/tools.mk)
	mkdir -p $(LOGS)
	$(SYNTH_CMD) 2>&1 | tee $(LOGS)/synth.log

$(RESULTS)/floorplan.odb: $(call stamp,$(RESULTS),floorplan,$(RESULTS)/synth.v $(SDC_FILE) $(FLOORPLAN_SCRIPTS) \
  $(LEVEL_SETTINGS) $(BLOCK_VIEWS))
	$(PNR) flow/common/floorplan.tcl 2>&1 | tee $(LOGS)/floorplan.log

$(RESULTS)/placed.odb: $(call stamp,$(RESULTS),place,$(RESULTS)/floorplan.odb $(PLACE_SCRIPTS) $(SDC_FILE) \
  $(LEVEL_SETTINGS) $(BLOCK_VIEWS))
	$(PNR) flow/common/place.tcl 2>&1 | tee $(LOGS)/place.log

$(RESULTS)/reports/timing_summary.txt: $(call stamp,$(RESULTS),timing,$(RESULTS)/placed.odb $(COMMON) \
  flow/common/report_timing.tcl $(MODE_SDC_FILES) $(LEVEL_SETTINGS) $(BLOCK_VIEWS))
	for mode in $(MODES); do \
	  export MODE=$$mode; $(PNR) flow/common/report_timing.tcl 2>&1 | tee $(LOGS)/timing_$$mode.log || exit 1; \
	done
	cat $(foreach mode,$(MODES),$(RESULTS)/reports/timing_$(mode)_summary.txt) > $@

$(RESULTS)/placed.png: $(call stamp,$(RESULTS),picture,$(RESULTS)/placed.odb scripts/layout_picture.py \
  scripts/check_floorplan.py $(ADDITIONAL_LEFS))
	cd $(PROJECT_ROOT) && $(PYTHON_EXE) scripts/layout_picture.py $(RESULTS)/placed.def $@ $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(ADDITIONAL_LEFS)

check: $(RESULTS)/placed.odb
	cd $(PROJECT_ROOT) && python3 scripts/check_floorplan.py --config $(DESIGN_CONFIG) \
	  --def $(RESULTS)/placed.def --floorplan-def $(RESULTS)/floorplan.def \
	  --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(ADDITIONAL_LEFS) | tee $(RESULTS)/reports/check_floorplan.txt

include $(PROJECT_ROOT)/tools/equivalence.mk

# The floorplan check must fail on a bad input: the same placed level against settings
# that route one layer too high
check-selftest: $(RESULTS)/placed.odb
	mkdir -p $(RESULTS)/selftest
	sed -e 's/^export MAX_ROUTING_LAYER = .*/export MAX_ROUTING_LAYER = M9/' $(DESIGN_CONFIG) > $(RESULTS)/selftest/config.mk
	cd $(PROJECT_ROOT) && if python3 scripts/check_floorplan.py --config $(RESULTS)/selftest/config.mk \
	  --def $(RESULTS)/placed.def --floorplan-def $(RESULTS)/floorplan.def \
	  --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(ADDITIONAL_LEFS) > $(RESULTS)/selftest/check.txt; then \
	  echo "floorplan check passed a bad input"; exit 1; \
	else grep FAULT $(RESULTS)/selftest/check.txt; echo "floorplan check failed the bad input, as it must"; fi

# Clock tree, repair and routing of a level, after its placement. The top-level Makefile
# includes this file for the LEVEL targets. The level's own sub-make reads it after
# stages.mk, whose variables it reuses.

ifndef DESIGN_CONFIG

ROUTE_MAKE = $(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/stages.mk -f $(PROJECT_ROOT)/flow/route.mk \
  PROJECT_ROOT=$(PROJECT_ROOT) NUM_CORES=$(NUM_CORES)

.PHONY: cts-lane global-route-lane route-lane cts-top global-route-top route-top eco-top

cts-lane:
	+$(ROUTE_MAKE) $(LANE) cts cts-report

global-route-lane:
	+$(ROUTE_MAKE) $(LANE) global-route global_route-report

route-lane:
	+$(ROUTE_MAKE) $(LANE) route route-report

cts-top:
	+$(ROUTE_MAKE) $(TOP) cts cts-report

global-route-top:
	+$(ROUTE_MAKE) $(TOP) global-route global_route-report

route-top:
	+$(ROUTE_MAKE) $(TOP) route route-report

eco-top:
	+$(ROUTE_MAKE) $(TOP) eco

else

-include $(dir $(DESIGN_CONFIG))route.mk

# The stages start from a copy of the placed database, so the placement stays as it was
export ROUTE_RESULTS = $(RESULTS)_route
export ROUTE_LOGS = $(ROUTE_RESULTS)/logs
export ROUTE_REPORTS = $(ROUTE_RESULTS)/reports
ROUTE_PNR = cd $(PROJECT_ROOT) && mkdir -p $(ROUTE_LOGS) $(ROUTE_REPORTS) && $(PNR_CMD)
export ROUTE_COMMANDS = tools/route_commands.tcl
ROUTE_COMMON = $(COMMON) $(ROUTE_COMMANDS) $(OUTPUT_HOLD_REFERENCE) $(addprefix flow/common/,corners.tcl port_nets.tcl clock_report.tcl routing_layers.tcl net_lengths.tcl) $(MODE_SDC_FILES) \
  $(wildcard $(dir $(DESIGN_CONFIG))route.mk) $(LEVEL_SETTINGS) $(BLOCK_VIEWS)

.PHONY: cts global-route route eco

cts: $(ROUTE_RESULTS)/cts.odb
global-route: $(ROUTE_RESULTS)/global_route.odb
route: $(ROUTE_RESULTS)/route.odb
eco: $(ROUTE_RESULTS)/eco.odb

$(ROUTE_RESULTS)/placed.odb: $(RESULTS)/placed.odb
	mkdir -p $(ROUTE_RESULTS)
	cp $< $@

# The tree is built and repaired in the main mode, and so are the global routes. The modes
# in HOLD_MODES then repair hold, each in a session of its own, on the same database, and
# the modes in SCENE_REPAIR_MODES repair setup and hold together in one session.
$(ROUTE_RESULTS)/cts.odb: $(call stamp,$(ROUTE_RESULTS),cts,$(ROUTE_RESULTS)/placed.odb flow/common/cts.tcl \
  flow/common/branch.tcl flow/common/delay_chain.tcl flow/common/mode_branches.tcl flow/common/hold.tcl \
  flow/common/repair.tcl $(ROUTE_COMMON))
	$(ROUTE_PNR) flow/common/cts.tcl 2>&1 | tee $(ROUTE_LOGS)/cts.log
	for mode in $(BRANCH_MODES); do \
	  export MODE=$$mode; $(ROUTE_PNR) flow/common/mode_branches.tcl 2>&1 | tee $(ROUTE_LOGS)/cts_branches_$$mode.log || exit 1; \
	done
	for mode in $(HOLD_MODES); do \
	  export STAGE=cts MODE=$$mode; $(ROUTE_PNR) flow/common/hold.tcl 2>&1 | tee $(ROUTE_LOGS)/cts_hold_$$mode.log || exit 1; \
	done
	$(if $(strip $(SCENE_REPAIR_MODES)),export STAGE=cts; $(ROUTE_PNR) flow/common/repair.tcl 2>&1 | tee $(ROUTE_LOGS)/cts_scenes.log)

$(ROUTE_RESULTS)/global_route.odb: $(call stamp,$(ROUTE_RESULTS),global_route,$(ROUTE_RESULTS)/cts.odb \
  flow/common/global_route.tcl flow/common/hold.tcl flow/common/repair.tcl $(ROUTE_COMMON))
	$(ROUTE_PNR) flow/common/global_route.tcl 2>&1 | tee $(ROUTE_LOGS)/global_route.log
	for mode in $(HOLD_MODES); do \
	  export STAGE=global_route MODE=$$mode; $(ROUTE_PNR) flow/common/hold.tcl 2>&1 | tee $(ROUTE_LOGS)/global_route_hold_$$mode.log || exit 1; \
	done
	$(if $(strip $(SCENE_REPAIR_MODES)),export STAGE=global_route; $(ROUTE_PNR) flow/common/repair.tcl 2>&1 | tee $(ROUTE_LOGS)/global_route_scenes.log)

$(ROUTE_RESULTS)/route.odb: $(call stamp,$(ROUTE_RESULTS),route,$(ROUTE_RESULTS)/global_route.odb flow/common/route.tcl \
  $(ROUTE_COMMON))
	$(ROUTE_PNR) flow/common/route.tcl 2>&1 | tee $(ROUTE_LOGS)/route.log

# ECO on the routed database, one session for each mode in ECO_MODES, the main mode first.
# Each session's report ends with its slack after the ECO; one that lacks it failed.
ECO_MODES ?=
$(ROUTE_RESULTS)/eco.odb: $(call stamp,$(ROUTE_RESULTS),eco,$(ROUTE_RESULTS)/route.odb flow/common/eco.tcl \
  flow/common/slow_routes.tcl $(ROUTE_COMMON))
	rm -f $@ $(foreach mode,$(ECO_MODES),$(ROUTE_REPORTS)/eco_$(mode).txt)
	source=route; for mode in $(ECO_MODES); do \
	  export MODE=$$mode ECO_SOURCE=$$source; $(ROUTE_PNR) flow/common/eco.tcl 2>&1 | tee $(ROUTE_LOGS)/eco_$$mode.log; \
	  grep -q "after eco" $(ROUTE_REPORTS)/eco_$$mode.txt || { rm -f $@; exit 1; }; \
	  source=eco; \
	done

# Clock trees and slack of every mode on a stage's database, printed on every call
REPORT_STAGES = cts global_route route eco
$(foreach stage,$(REPORT_STAGES),$(eval $(call stamp_rule,$(ROUTE_RESULTS)/stamps/$(stage)_report.sha256, \
  $(ROUTE_RESULTS)/$(stage).odb flow/common/stage_report.tcl $(ROUTE_COMMON))))

$(REPORT_STAGES:%=$(ROUTE_REPORTS)/%_modes.txt): $(ROUTE_REPORTS)/%_modes.txt: $(ROUTE_RESULTS)/stamps/%_report.sha256
	for mode in $(MODES); do \
	  export STAGE=$* MODE=$$mode; $(ROUTE_PNR) flow/common/stage_report.tcl 2>&1 | tee $(ROUTE_LOGS)/$*_report_$$mode.log || exit 1; \
	done
	cat $(foreach mode,$(MODES),$(ROUTE_REPORTS)/$*_$(mode).txt) > $@

%-report: $(ROUTE_REPORTS)/%_modes.txt
	cat $<

endif

# Layout targets, included by the top-level Makefile. Each level runs its stages
# in a sub-make of its own, since both levels' settings use the same names. The
# sub-make lines start with +, so that make -n and make -q follow them into the stages.

PROJECT_ROOT ?= $(CURDIR)
NUM_CORES ?= 4
LEVEL_MAKE = $(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/stages.mk PROJECT_ROOT=$(PROJECT_ROOT) NUM_CORES=$(NUM_CORES)
LANE = DESIGN_CONFIG=$(PROJECT_ROOT)/flow/lane/config.mk
TOP = DESIGN_CONFIG=$(PROJECT_ROOT)/flow/top/config.mk

# place-LEVEL runs the flow through global placement with its checks, the placed
# timing of every mode, the floorplan and scan check and the picture.

.PHONY: check-selftest-lane synth-lane floorplan-lane place-lane timing-lane abstract-lane check-lane picture-lane equiv-lane
.PHONY: synth-top floorplan-top place-top timing-top check-top picture-top

synth-lane:
	+$(LEVEL_MAKE) $(LANE) synth

floorplan-lane:
	+$(LEVEL_MAKE) $(LANE) floorplan

place-lane:
	+$(LEVEL_MAKE) $(LANE) place timing check picture

timing-lane:
	+$(LEVEL_MAKE) $(LANE) timing

# The top sees the lane only through the views of its finished layout (flow/finish.mk)
abstract-lane:
	+$(FINISH_MAKE) $(LANE) views

check-lane:
	+$(LEVEL_MAKE) $(LANE) check

check-selftest-lane:
	+$(LEVEL_MAKE) $(LANE) check-selftest

picture-lane:
	+$(LEVEL_MAKE) $(LANE) picture

equiv-lane:
	+$(LEVEL_MAKE) $(LANE) equivalence

synth-top:
	+$(LEVEL_MAKE) $(TOP) synth

floorplan-top: abstract-lane
	+$(LEVEL_MAKE) $(TOP) floorplan

place-top: abstract-lane
	+$(LEVEL_MAKE) $(TOP) place timing check picture

timing-top: abstract-lane
	+$(LEVEL_MAKE) $(TOP) timing

check-top: abstract-lane
	+$(LEVEL_MAKE) $(TOP) check

picture-top: abstract-lane
	+$(LEVEL_MAKE) $(TOP) picture

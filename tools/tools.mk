# Tool commands and options. Everything outside tools/ speaks of synthesis,
# the router, the simulator and the equivalence checker through these names.

SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
EQUIV_EXE ?= eqcheck
SIM_EXE ?= poppy

# Synthesis: one Tcl script for both levels, set up by the variables that flow.mk exports
SYNTH_SCRIPT = $(PROJECT_ROOT)/tools/synth.tcl
SYNTH_CMD = $(SYNTH_EXE) --run-record $(SYNTH_RESULTS)/synth.run.json $(SYNTH_SCRIPT)
SYNTH_EFFORT ?= medium

# Layout: OpenROAD's Tcl, in batch mode
PNR_CMD = $(PNR_EXE) -no_splash -exit


# Equivalence of the placed lane against its RTL
EQUIV_REF_CMD = $(SYNTH_EXE) ref
EQUIV_CMD = $(EQUIV_EXE) --config
EQUIV_JOB_TEMPLATE = $(PROJECT_ROOT)/tools/eqcheck_lane.yaml

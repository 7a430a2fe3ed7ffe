# PURUS-MLP: RTL, bench, models and layout of mlp_lane and mlp_top

PROJECT_ROOT := $(CURDIR)
NUM_CORES ?= 4
SIGNOFF ?= signoff

.PHONY: test bench rate-switch model early ci-signoff check-floorplan-selftest

# Own tests: the top-level bench and the rate-switch pulse test
test: bench rate-switch

bench:
	tb/run.sh

rate-switch:
	tests/rate_switch/run.sh

# Protocol models, outside CI
model:
	$(MAKE) -C model model

# Sign-off of sources and of the constraints on the placed lane and the synthesized top
ci-signoff:
	$(SIGNOFF) run signoff/mlp_lane.toml --only lock,design,bench
	$(SIGNOFF) run signoff/mlp_top.toml --only lock,design,bench,mutants

early: place-lane synth-top
	$(SIGNOFF) run signoff/mlp_lane.toml --early build/mlp_lane/placed.def
	$(SIGNOFF) run signoff/mlp_top.toml --early build/mlp_top/synth.v

include flow/flow.mk

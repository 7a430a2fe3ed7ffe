# PURUS-MLP: RTL, bench, models and layout of mlp_lane and mlp_top

PROJECT_ROOT := $(CURDIR)
NUM_CORES ?= 4

.PHONY: test bench rate-switch gray-code lane-reset counter-preload model

# Own tests: the top-level bench, the rate-switch pulse test, the FIFO pointer codes, the
# lane's core-side outputs in a core reset and the event counters from preloaded values
test: bench rate-switch gray-code lane-reset counter-preload

bench:
	tb/run.sh

rate-switch:
	tests/rate_switch/run.sh

gray-code:
	tests/gray_code/run.sh

lane-reset:
	tests/lane_reset/run.sh

counter-preload:
	tests/counter_preload/run.sh

# Protocol models, outside CI
model:
	$(MAKE) -C model model

include flow/flow.mk
include flow/checks.mk
include flow/route.mk
include flow/finish.mk
include flow/measure.mk
include flow/handoff.mk

# PURUS-MLP: RTL, bench, models and layout of mlp_lane and mlp_top

PROJECT_ROOT := $(CURDIR)
NUM_CORES ?= 4

.PHONY: test bench rate-switch gray-code model

# Own tests: the top-level bench, the rate-switch pulse test and the FIFO pointer codes
test: bench rate-switch gray-code

bench:
	tb/run.sh

rate-switch:
	tests/rate_switch/run.sh

gray-code:
	tests/gray_code/run.sh

# Protocol models, outside CI
model:
	$(MAKE) -C model model

include flow/flow.mk
include flow/checks.mk
include flow/route.mk
include flow/finish.mk
include flow/measure.mk
include flow/handoff.mk

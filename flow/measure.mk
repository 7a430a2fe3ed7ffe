# Own measurements of the finished levels beside sign-off: flat timing, clock insertion and
# skew, layout figures and the simulated latencies. Included by the top-level Makefile.

ifndef MEASURE_SESSION

MEASURE_MAKE = $(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/measure.mk MEASURE_SESSION=1 \
  PROJECT_ROOT=$(PROJECT_ROOT) NUM_CORES=$(NUM_CORES)

.PHONY: measure measure-flat measure-clocks measure-layout measure-latency measure-ports measure-dfi
.PHONY: measure-flat-selftest measure-clocks-selftest measure-layout-selftest measure-latency-selftest
.PHONY: measure-ports-selftest measure-selftest
.PHONY: signoff

# Every measurement runs, and the target fails at the end if any did
measure:
	$(MEASURE_MAKE) -k all

measure-flat measure-clocks measure-layout measure-latency measure-ports measure-dfi:
	$(MEASURE_MAKE) $(subst measure-,,$@)

measure-flat-selftest measure-clocks-selftest measure-layout-selftest measure-latency-selftest measure-ports-selftest:
	$(MEASURE_MAKE) $(subst measure-,,$@)

measure-selftest: measure-flat-selftest measure-clocks-selftest measure-layout-selftest measure-latency-selftest \
  measure-ports-selftest

# Every level from a clean checkout to GDS, sign-off of each level, and the own
# measurements beside the top's sign-off. Each stage of the flow runs again only when
# its inputs' content changed, so a new checkout on a kept build folder reuses what is
# unchanged, and an empty build folder builds everything. The lane's sign-off runs
# beside the top's flow, and the top's sign-off reads the lane's run from its usual
# folder (levels). A failed step stops the build, while a failed sign-off still lets
# the measurements finish, and the target fails at the end. The wall time of each part
# goes to build/signoff_times.txt.
SIGNOFF_TIMES = $(PROJECT_ROOT)/build/signoff_times.txt
signoff:
	rm -rf $(PROJECT_ROOT)/build/measure $(PROJECT_ROOT)/build/signoff/mlp_lane $(PROJECT_ROOT)/build/signoff/mlp_top
	mkdir -p $(PROJECT_ROOT)/build
	echo "commit $$(git -C $(PROJECT_ROOT) describe --always --dirty)" > $(SIGNOFF_TIMES)
	start=$$(date +%s); $(MAKE) finish-lane; echo "lane flow $$(( $$(date +%s) - start )) s" >> $(SIGNOFF_TIMES)
	status=0; \
	cd $(PROJECT_ROOT); \
	( start=$$(date +%s); signoff run signoff/mlp_lane.toml --record -j 8 > build/signoff_lane.log 2>&1; lane=$$?; \
	  echo "lane sign-off $$(( $$(date +%s) - start )) s, exit $$lane" >> $(SIGNOFF_TIMES); exit $$lane ) & \
	lane_job=$$!; \
	start=$$(date +%s); $(MAKE) place-top cts-top global-route-top route-top finish-top || { wait $$lane_job; exit 1; }; \
	echo "top flow $$(( $$(date +%s) - start )) s" >> $(SIGNOFF_TIMES); \
	wait $$lane_job || status=1; \
	tail -1 build/signoff_lane.log; \
	( start=$$(date +%s); $(MAKE) measure > build/measure.log 2>&1; measure=$$?; \
	  echo "measurements $$(( $$(date +%s) - start )) s, exit $$measure" >> $(SIGNOFF_TIMES); exit $$measure ) & \
	measure_job=$$!; \
	start=$$(date +%s); signoff run signoff/mlp_top.toml --record -j 8 || status=1; \
	echo "top sign-off $$(( $$(date +%s) - start )) s" >> $(SIGNOFF_TIMES); \
	wait $$measure_job || status=1; \
	tail -40 build/measure.log; \
	cat $(SIGNOFF_TIMES); \
	exit $$status

else

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

include $(PROJECT_ROOT)/tools/tools.mk
include $(PROJECT_ROOT)/flow/common/platform.mk

PYTHON_EXE ?= python3
MEASURE_DIR ?= $(PROJECT_ROOT)/build/measure
LANE_DIR = $(PROJECT_ROOT)/build/mlp_lane
TOP_DIR = $(PROJECT_ROOT)/build/mlp_top
MODES = func_hi func_lo shift
CORNERS = slow fast

# Final views of each level. The SPEF names hold a % for the corner. TOP_SPEF = none times the
# top's own wires as ideal, for a top that is only placed.
LANE_NETLIST ?= $(LANE_DIR)/final.v
LANE_SPEF ?= $(LANE_DIR)/final_%.spef
LANE_DEF ?= $(LANE_DIR)/final.def
LANE_LEF ?= $(LANE_DIR)/mlp_lane.lef
TOP_NETLIST ?= $(TOP_DIR)/final.v
TOP_SPEF ?= $(TOP_DIR)/final_%.spef
TOP_DEF ?= $(TOP_DIR)/final.def
export LANE_INSTANCES = $(foreach lane,0 1 2 3 4 5 6 7,u_lane$(lane))

SRAM_VIEWS = fakeram7_64x256 fakeram7_64x28
export MACRO_LEFS = $(foreach sram,$(SRAM_VIEWS),$(PLATFORM_DIR)/lef/$(sram).lef)
export MACRO_LIBS = $(foreach sram,$(SRAM_VIEWS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
export NUM_CORES
export MEASURE_DIR

# Clock targets of the specification (ps). It gives the insertion without a tolerance, so
# the mean is held to the 30 ps that the DFI budget allows the port registers.
export LANE_CLOCK_ROOT = u_clock_mux.u_test_mux.u_mux/Y
export LANE_CLOCK_INSERTION = 420
export LANE_CLOCK_SKEW = 80
export CORE_CLOCK_INSERTION = 590
export CORE_CLOCK_SKEW = 100
export SRAM_CLOCK_OFFSET = 60 80
export INSERTION_TOLERANCE = 30

# Flat sessions read output hold against the reference register's early arrival, as the
# top's flow does
export OUTPUT_HOLD_REFERENCE = tools/output_hold_reference.tcl
PNR = cd $(PROJECT_ROOT) && mkdir -p $(MEASURE_DIR)/logs && $(PNR_CMD)
session_inputs = $(PROJECT_ROOT)/flow/common/flat_design.tcl $(PROJECT_ROOT)/$(OUTPUT_HOLD_REFERENCE) $(LANE_NETLIST) $(subst %,$(1),$(LANE_SPEF)) \
  $(TOP_NETLIST) $(filter-out none,$(subst %,$(1),$(TOP_SPEF)))
session_env = export MODE=$(1) VIEW_CORNER=$(2) LANE_NETLIST=$(LANE_NETLIST) LANE_SPEF=$(subst %,$(2),$(LANE_SPEF)) \
  TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(subst %,$(2),$(TOP_SPEF))

.PHONY: all flat clocks layout latency ports dfi

all: flat clocks layout latency ports dfi

# Flat timing: setup at the slow corner and hold at the fast one, the lane alone for its own hold
FLAT = $(MEASURE_DIR)/flat_timing
FLAT_TOP = $(foreach mode,$(MODES),$(FLAT)/top_$(mode)_slow.txt $(FLAT)/top_$(mode)_fast.txt)

flat: $(MEASURE_DIR)/flat_timing.txt

# Any negative slack fails, and the summary is then left unwritten so that the next run judges again
$(MEASURE_DIR)/flat_timing.txt: $(FLAT_TOP)
	cat $(filter %_slow.txt,$^) $(filter %_fast.txt,$^) | grep -v '^run time' > $@.part
	if grep -E 'WNS -|hold -[0-9]' $@.part; then echo "flat timing: negative slack"; exit 1; fi
	mv $@.part $@

.PRECIOUS: $(FLAT)/lane_%_fast.txt
$(FLAT)/lane_%_fast.txt: $(call session_inputs,fast) $(PROJECT_ROOT)/flow/common/flat_timing.tcl $(PROJECT_ROOT)/constraints/lane/%.sdc
	$(call session_env,$*,fast) LEVEL=lane MEASURE_DIR=$(FLAT); \
	  $(PNR) flow/common/flat_timing.tcl 2>&1 | tee $(MEASURE_DIR)/logs/flat_lane_$*_fast.log

$(FLAT)/top_%_slow.txt: $(call session_inputs,slow) $(PROJECT_ROOT)/flow/common/flat_timing.tcl $(PROJECT_ROOT)/constraints/top/%.sdc
	$(call session_env,$*,slow) LEVEL=top MEASURE_DIR=$(FLAT); \
	  $(PNR) flow/common/flat_timing.tcl 2>&1 | tee $(MEASURE_DIR)/logs/flat_top_$*_slow.log

$(FLAT)/top_%_fast.txt: $(call session_inputs,fast) $(PROJECT_ROOT)/flow/common/flat_timing.tcl $(PROJECT_ROOT)/constraints/top/%.sdc $(FLAT)/lane_%_fast.txt
	$(call session_env,$*,fast) LEVEL=top MEASURE_DIR=$(FLAT) LANE_REFERENCE=$(FLAT)/lane_$*_fast.txt; \
	  $(PNR) flow/common/flat_timing.tcl 2>&1 | tee $(MEASURE_DIR)/logs/flat_top_$*_fast.log

# DFI output hold at the fast corner against the requirements' PHY insertion of 420 ps. The
# constraints scale it to 237 ps there, an assumption that the integration notes list.
DFI_HOLD = $(MEASURE_DIR)/dfi_hold

dfi: $(MEASURE_DIR)/dfi_hold.txt

$(MEASURE_DIR)/dfi_hold.txt: $(DFI_HOLD)/dfi_hold_func_hi_420.txt $(DFI_HOLD)/dfi_hold_func_lo_420.txt
	cat $^ | grep -v '^run time' > $@.part
	if grep -E 'worst -' $@.part; then echo "DFI hold with the PHY at 420 ps: negative slack"; exit 1; fi
	mv $@.part $@

$(DFI_HOLD)/dfi_hold_%_420.txt: $(call session_inputs,fast) $(PROJECT_ROOT)/flow/common/dfi_hold.tcl $(PROJECT_ROOT)/constraints/top/%.sdc
	$(call session_env,$*,fast) LEVEL=top MEASURE_DIR=$(DFI_HOLD) PHY_INSERTION=420; \
	  $(PNR) flow/common/dfi_hold.tcl 2>&1 | tee $(MEASURE_DIR)/logs/dfi_hold_$*_420.log

# Clock insertion and skew of every clock, mode and corner
CLOCKS = $(MEASURE_DIR)/clocks

clocks: $(MEASURE_DIR)/clocks.txt

$(MEASURE_DIR)/clocks.txt: $(foreach corner,$(CORNERS),$(foreach mode,$(MODES),$(CLOCKS)/clocks_$(mode)_$(corner).txt))
	cat $^ | grep -v '^run time' > $@.part
	if grep MISS $@.part; then echo "clock insertion: targets missed"; exit 1; fi
	mv $@.part $@

$(CLOCKS)/clocks_%_slow.txt: $(call session_inputs,slow) $(PROJECT_ROOT)/flow/common/clock_insertion.tcl $(PROJECT_ROOT)/flow/common/clock_report.tcl $(PROJECT_ROOT)/constraints/top/%.sdc
	$(call session_env,$*,slow) LEVEL=top MEASURE_DIR=$(CLOCKS); \
	  $(PNR) flow/common/clock_insertion.tcl 2>&1 | tee $(MEASURE_DIR)/logs/clocks_$*_slow.log

$(CLOCKS)/clocks_%_fast.txt: $(call session_inputs,fast) $(PROJECT_ROOT)/flow/common/clock_insertion.tcl $(PROJECT_ROOT)/flow/common/clock_report.tcl $(PROJECT_ROOT)/constraints/top/%.sdc
	$(call session_env,$*,fast) LEVEL=top MEASURE_DIR=$(CLOCKS); \
	  $(PNR) flow/common/clock_insertion.tcl 2>&1 | tee $(MEASURE_DIR)/logs/clocks_$*_fast.log

# Layout figures of both levels
LAYOUT_LEFS = $(TECH_LEF) $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS) $(LANE_LEF)
LAYOUT_FIGURES = cd $(PROJECT_ROOT) && $(PYTHON_EXE) scripts/layout_figures.py --lef $(LAYOUT_LEFS)

layout: $(MEASURE_DIR)/layout_figures.txt

$(MEASURE_DIR)/layout_figures.txt: $(LANE_DEF) $(TOP_DEF) $(LANE_LEF) $(PROJECT_ROOT)/scripts/layout_figures.py $(PROJECT_ROOT)/scripts/check_floorplan.py
	$(LAYOUT_FIGURES) --lane-def $(LANE_DEF) --top-def $(TOP_DEF) --out $@

# Port buffers of the top's ports that go straight to a lane's pin, which sign-off reads
# by the lane's abstract: the lane's own buffer must stand alone behind each such pin
BLOCK_PORTS = cd $(PROJECT_ROOT) && $(PYTHON_EXE) scripts/block_port_buffers.py --top-module mlp_top --block-module mlp_lane

ports: $(MEASURE_DIR)/block_ports.txt

$(MEASURE_DIR)/block_ports.txt: $(TOP_NETLIST) $(LANE_NETLIST) $(PROJECT_ROOT)/scripts/block_port_buffers.py
	mkdir -p $(MEASURE_DIR)
	$(BLOCK_PORTS) --top $(TOP_NETLIST) --block $(LANE_NETLIST) > $@.part
	cat $@.part
	mv $@.part $@

# Latencies and the rate switch, from fresh runs of the rate-switch test and the bench.
# They run in folders of their own, so that no self-test run of the same test is read.
SIM = $(MEASURE_DIR)/sim
LATENCY_SUMMARY = cd $(PROJECT_ROOT) && $(PYTHON_EXE) scripts/latency_summary.py

latency:
	mkdir -p $(SIM)
	cd $(PROJECT_ROOT) && MLP_RATE_SWITCH_BUILD=$(SIM)/rate_switch tests/rate_switch/run.sh > $(SIM)/rate_switch.out 2>&1; \
	  cd $(PROJECT_ROOT) && MLP_BENCH_BUILD=$(SIM)/bench tb/run.sh > $(SIM)/bench.out 2>&1; \
	  $(LATENCY_SUMMARY) --rate-switch $(SIM)/rate_switch/run.log --bench $(SIM)/bench --out $(MEASURE_DIR)/latency.txt

# Self-tests: each script must fail on a bad input, and fail in its own check
SELFTEST = $(MEASURE_DIR)/selftest

define must_fail
if $(1) > $(2) 2>&1; then echo "$(3): passed a bad input"; exit 1; fi; \
  grep -q '$(4)' $(2) || { tail -20 $(2); echo "$(3): stopped before its check"; exit 1; }; \
  grep '$(4)' $(2) | head -5; echo "$(3): failed the bad input, as it must"
endef

# A lane SPEF cut off after its first net leaves the others without parasitics
flat-selftest: $(LANE_NETLIST) $(subst %,fast,$(LANE_SPEF))
	mkdir -p $(SELFTEST)
	awk '/^\*D_NET/ && ++nets > 1 {exit} {print}' $(subst %,fast,$(LANE_SPEF)) > $(SELFTEST)/lane_cut.spef
	$(call must_fail,$(call session_env,func_hi,fast) LEVEL=lane MEASURE_DIR=$(SELFTEST) LANE_SPEF=$(SELFTEST)/lane_cut.spef; \
	  $(PNR) flow/common/flat_timing.tcl,$(SELFTEST)/flat.log,flat timing,loaded drivers have no parasitics)

# A lane netlist whose lane_clk root drives nothing
clocks-selftest: $(call session_inputs,slow)
	mkdir -p $(SELFTEST)
	awk '/u_clock_mux\.u_test_mux\.u_mux /{inside = 1} inside && /\.Y\(/{sub(/\.Y\([^)]*\)/, ".Y()"); inside = 0} {print}' \
	  $(LANE_NETLIST) > $(SELFTEST)/lane_open_root.v
	! cmp -s $(LANE_NETLIST) $(SELFTEST)/lane_open_root.v
	$(call must_fail,$(call session_env,func_hi,slow) LEVEL=top MEASURE_DIR=$(SELFTEST) LANE_NETLIST=$(SELFTEST)/lane_open_root.v; \
	  $(PNR) flow/common/clock_insertion.tcl,$(SELFTEST)/clocks.log,clock insertion,drives no net)

# The top with lane 3 moved 5 um east, which widens its west channel past the limit
layout-selftest: $(LANE_DEF) $(TOP_DEF) $(LANE_LEF)
	mkdir -p $(SELFTEST)
	awk '/^ *- u_lane3 mlp_lane /{inside = 1} inside && /PLACED|FIXED/{match($$0, /\( -?[0-9]+ /); x = substr($$0, RSTART + 2, RLENGTH - 3); \
	  sub(/\( -?[0-9]+ /, "( " x + 5000 " "); inside = 0} {print}' $(TOP_DEF) > $(SELFTEST)/top_lane_moved.def
	! cmp -s $(TOP_DEF) $(SELFTEST)/top_lane_moved.def
	$(call must_fail,$(LAYOUT_FIGURES) --lane-def $(LANE_DEF) --top-def $(SELFTEST)/top_lane_moved.def --out $(SELFTEST)/layout.txt,$(SELFTEST)/layout.log,layout figures,u_lane2 to u_lane3.*MISS)

# A lane whose input buffer behind dfi_rddata[5] is an inverter, and a top whose
# dfi2_wrdata[7] also drives a cell of its own
ports-selftest: $(TOP_NETLIST) $(LANE_NETLIST)
	mkdir -p $(SELFTEST)
	awk '/^ *BUF[^ ]* [^ ]* *\(\.A\(dfi_rddata\[5\]\)/ && !done {sub(/BUF[^ ]*/, "INVx1_ASAP7_75t_R"); done = 1} {print}' \
	  $(LANE_NETLIST) > $(SELFTEST)/lane_inverted_port.v
	! cmp -s $(LANE_NETLIST) $(SELFTEST)/lane_inverted_port.v
	$(call must_fail,$(BLOCK_PORTS) --top $(TOP_NETLIST) --block $(SELFTEST)/lane_inverted_port.v,$(SELFTEST)/ports_lane.log,block port buffers,dfi_rddata\[5\] meets .*not a buffer)
	awk '/^endmodule/ && !done {print " BUFx2_ASAP7_75t_R selftest_extra_load (.A(dfi2_wrdata[7]));"; done = 1} {print}' \
	  $(TOP_NETLIST) > $(SELFTEST)/top_extra_load.v
	$(call must_fail,$(BLOCK_PORTS) --top $(SELFTEST)/top_extra_load.v --block $(LANE_NETLIST),$(SELFTEST)/ports_top.log,block port buffers,FAIL dfi2_wrdata\[7\]: joins)

# The rate-switch test with one lane_lo pulse cut short
latency-selftest:
	mkdir -p $(SELFTEST)
	-cd $(PROJECT_ROOT) && MLP_RATE_SWITCH_BUILD=$(SELFTEST)/rate_switch tests/rate_switch/run.sh +bad_clock > $(SELFTEST)/rate_switch.out 2>&1
	mkdir -p $(SELFTEST)/bench
	cp $(SIM)/bench/test=*.log $(SELFTEST)/bench/
	$(call must_fail,$(LATENCY_SUMMARY) --rate-switch $(SELFTEST)/rate_switch/run.log --bench $(SELFTEST)/bench --out $(SELFTEST)/latency.txt,$(SELFTEST)/latency.log,latency summary,lane_clk.*MISS)

endif

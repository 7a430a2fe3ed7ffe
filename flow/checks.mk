# Own checks beside sign-off: scan shift through every chain of the placed levels, and
# known control outputs of the top after reset. Included by the top-level Makefile.

include $(PROJECT_ROOT)/tools/sim.mk

FLOW_HOME ?= /opt/orfs/flow
CHECKS = $(PROJECT_ROOT)/build/checks
LANE_RESULTS = $(PROJECT_ROOT)/build/mlp_lane
TOP_RESULTS = $(PROJECT_ROOT)/build/mlp_top

CELL_MODELS = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
SRAM_MODELS = $(PROJECT_ROOT)/models/fakeram7_64x256.sv $(PROJECT_ROOT)/models/fakeram7_64x28.sv

.PHONY: scan-shift-lane scan-shift-top scan-shift-selftest reset-x reset-x-selftest reset-x-placed

# One bench run in its build folder, passed only on its own pass line
define simulate
cd $(1) && $(call sim_run,files.f,$(2)) > sim.log 2>&1; status=$$?; \
  grep -v ': pass$$' $(1)/sim.log | tail -40; \
  test $$status -eq 0 && grep -q '^$(3) PASS' $(1)/sim.log
endef

# A self-test run must fail, and fail in the check, not before it
define must_fail
if cd $(1) && $(call sim_run,files.f,$(2)) > sim.log 2>&1; then \
  echo "$(1): the check passed a bad input"; exit 1; fi; \
  grep -q '$(3) FAIL' $(1)/sim.log || { tail -20 $(1)/sim.log; echo "$(1): the run stopped before the check"; exit 1; }; \
  grep 'FAIL' $(1)/sim.log; echo "$(1): failed, as it must"
endef

# Scan shift

SCAN_SHIFT = cd $(PROJECT_ROOT) && python3 scripts/scan_shift.py --cells $(CELL_MODELS)
# The DFI read inputs get random bits every cycle: shift must capture none of them, which
# the shift constraints of the top take for granted (no hold check on them)
LANE_SCAN = --top mlp_lane --netlist $(LANE_RESULTS)/placed.v --chains $(LANE_RESULTS)/reports/scan_chains.txt \
  --toggle 'dfi_rddata(_valid)?'
TOP_SCAN = --top mlp_top --netlist $(TOP_RESULTS)/placed.v --chains $(TOP_RESULTS)/reports/scan_chains.txt \
  --lane-netlist $(LANE_RESULTS)/placed.v --lane-chains $(LANE_RESULTS)/reports/scan_chains.txt --models $(SRAM_MODELS) \
  --toggle 'dfi[0-9]+_rddata(_valid)?'
TOP_SCAN_TEST_MODE = $(subst dfi[0-9]+_rddata(_valid)?,dfi[0-9]+_rddata(_valid)?|test_mode,$(TOP_SCAN))
LANE_SCAN_FILES = $(LANE_RESULTS)/placed.v $(LANE_RESULTS)/reports/scan_chains.txt
TOP_SCAN_FILES = $(LANE_SCAN_FILES) $(TOP_RESULTS)/placed.v $(TOP_RESULTS)/reports/scan_chains.txt

scan-shift-lane: $(LANE_SCAN_FILES)
	$(SCAN_SHIFT) $(LANE_SCAN) --out $(CHECKS)/scan_shift_lane
	$(call simulate,$(CHECKS)/scan_shift_lane,scan_shift_tb,SCAN SHIFT)

# The lanes are simulated as their placed netlists, so every one of the 208 chains is shifted
scan-shift-top: $(TOP_SCAN_FILES)
	$(SCAN_SHIFT) $(TOP_SCAN) --out $(CHECKS)/scan_shift_top
	$(call simulate,$(CHECKS)/scan_shift_top,scan_shift_tb,SCAN SHIFT)

# Bad inputs: a lane chain expected one flop longer than built, netlist copies in which
# two chains swap their last flops' scan inputs, and a top whose test_mode toggles with the
# DFI inputs, which shift does not ignore
scan-shift-selftest: $(TOP_SCAN_FILES)
	$(SCAN_SHIFT) $(LANE_SCAN) --out $(CHECKS)/selftest/scan_length \
	  --length 0=$$(awk '$$2 == 0 {print $$6 + 1}' $(LANE_RESULTS)/reports/scan_chains.txt)
	$(call must_fail,$(CHECKS)/selftest/scan_length,scan_shift_tb,SCAN SHIFT)
	$(SCAN_SHIFT) $(LANE_SCAN) --out $(CHECKS)/selftest/scan_swap_lane --swap 0 19
	$(call must_fail,$(CHECKS)/selftest/scan_swap_lane,scan_shift_tb,SCAN SHIFT)
	$(SCAN_SHIFT) $(TOP_SCAN) --out $(CHECKS)/selftest/scan_swap_top --swap 160 207
	$(call must_fail,$(CHECKS)/selftest/scan_swap_top,scan_shift_tb,SCAN SHIFT)
	$(SCAN_SHIFT) $(TOP_SCAN_TEST_MODE) --out $(CHECKS)/selftest/scan_toggle_top
	$(call must_fail,$(CHECKS)/selftest/scan_toggle_top,scan_shift_tb,SCAN SHIFT)

# Reset

RESET_X_BENCH = $(PROJECT_ROOT)/tests/reset_x/reset_x_tb.sv
RTL_DIR = $(PROJECT_ROOT)/rtl
TOP_SOURCES = $(RTL_DIR)/mlp_pkg.sv $(sort $(wildcard $(RTL_DIR)/lib/*.sv)) $(RTL_DIR)/lane/lane_pkg.sv \
  $(filter-out %/lane_pkg.sv,$(sort $(wildcard $(RTL_DIR)/lane/*.sv))) $(sort $(wildcard $(RTL_DIR)/top/*.sv)) $(SRAM_MODELS)

reset-x:
	mkdir -p $(CHECKS)/reset_x
	printf '%s\n' $(CELL_MODELS) $(TOP_SOURCES) $(RESET_X_BENCH) > $(CHECKS)/reset_x/files.f
	$(call simulate,$(CHECKS)/reset_x,reset_x_tb,RESET X)

# Bad inputs: a bench copy that judges from time zero, before any reset has acted, and
# an RTL copy whose line buffer keeps no reset on its count of waiting lines
reset-x-selftest:
	mkdir -p $(CHECKS)/selftest/reset_early $(CHECKS)/selftest/reset_lost
	sed 's/check_from = LAST_RELEASE + SETTLE_CYCLES \* CORE_PERIOD;/check_from = 0.0;/' $(RESET_X_BENCH) \
	  > $(CHECKS)/selftest/reset_early/reset_x_tb.sv
	grep -q 'check_from = 0.0;' $(CHECKS)/selftest/reset_early/reset_x_tb.sv
	printf '%s\n' $(CELL_MODELS) $(TOP_SOURCES) $(CHECKS)/selftest/reset_early/reset_x_tb.sv \
	  > $(CHECKS)/selftest/reset_early/files.f
	$(call must_fail,$(CHECKS)/selftest/reset_early,reset_x_tb,RESET X)
	sed "/if (reset) begin/,/end else begin/{/waiting <= '0;/d}" $(RTL_DIR)/top/mlp_line_buffer.sv \
	  > $(CHECKS)/selftest/reset_lost/mlp_line_buffer.sv
	! cmp -s $(RTL_DIR)/top/mlp_line_buffer.sv $(CHECKS)/selftest/reset_lost/mlp_line_buffer.sv
	printf '%s\n' $(CELL_MODELS) $(subst $(RTL_DIR)/top/mlp_line_buffer.sv,$(CHECKS)/selftest/reset_lost/mlp_line_buffer.sv,$(TOP_SOURCES)) \
	  $(RESET_X_BENCH) > $(CHECKS)/selftest/reset_lost/files.f
	$(call must_fail,$(CHECKS)/selftest/reset_lost,reset_x_tb,RESET X)

# The same bench on the placed netlists of the top and the lane. The kit's models cover
# the RVT cells only, so the copies take every cell under its RVT name.
RESET_X_PLACED = $(CHECKS)/reset_x_placed

reset-x-placed: $(LANE_RESULTS)/placed.v $(TOP_RESULTS)/placed.v
	mkdir -p $(RESET_X_PLACED)
	for level in mlp_lane mlp_top; do \
	  sed -E 's/(_ASAP7_75t_)(L|SL|SRAM)\b/\1R/g' $(PROJECT_ROOT)/build/$$level/placed.v > $(RESET_X_PLACED)/$$level.v || exit 1; \
	done
	printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(RESET_X_PLACED)/mlp_lane.v $(RESET_X_PLACED)/mlp_top.v $(RESET_X_BENCH) \
	  > $(RESET_X_PLACED)/files.f
	$(call simulate,$(RESET_X_PLACED),reset_x_tb,RESET X)

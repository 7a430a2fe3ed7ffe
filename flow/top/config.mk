# Top level mlp_top, with the eight lanes as hardened blocks

export DESIGN_NAME = mlp_top
export VERILOG_FILES = rtl/mlp_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/lane/*.sv)) $(sort $(wildcard rtl/top/*.sv))
export SYNTH_SDC = constraints/top/func_hi.sdc
# The flow times func_hi, the tightest mode on the same paths. Shift is timed from its
# own file at each stage, and its hold is left to repair after the clock tree.
export SDC_FILE = constraints/top/func_hi.sdc
export MODES = func_hi func_lo shift
export SDC_DIR = constraints/top
export MODE_SDC_FILES = $(foreach mode,$(MODES),$(SDC_DIR)/$(mode).sdc)

# Synthesis takes the lane as a black box, and the layout takes its abstract
export SYNTH_BLACKBOXES = mlp_lane
export SYNTH_KEEP_CELLS = *.u_mux *.u_select_inv
SRAM_VIEWS = fakeram7_64x256 fakeram7_64x28
export MACRO_LEFS = $(foreach sram,$(SRAM_VIEWS),$(PLATFORM_DIR)/lef/$(sram).lef)
export MACRO_LIBS = $(foreach sram,$(SRAM_VIEWS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
export SYNTH_MACRO_LIBS = $(MACRO_LIBS)
LANE_RESULTS = $(PROJECT_ROOT)/build/mlp_lane
export ADDITIONAL_LEFS = $(LANE_RESULTS)/mlp_lane.lef
export ADDITIONAL_LIBS = $(LANE_RESULTS)/mlp_lane_slow.lib
export ADDITIONAL_FAST_LIBS = $(LANE_RESULTS)/mlp_lane_fast.lib
export HARD_BLOCKS = mlp_lane

# Floorplan, from the lane's 74.088 by 92.34 um and the SRAM columns. Lane and SRAM
# origins sit on a 0.432 um grid in x and a 2.16 um grid in y, so that their pins fall
# on the top's tracks. Width: 10.368 um at the west end for the AXI4-Lite and test
# wiring, eight lanes at a pitch of 84.24 um (channels of 10.152 um) and 10.368 um at
# the east end. Height: 2.16 um of DFI stubs, the lane, 4.32 um for the lane's north
# pins, the column of two 46.8 um SRAMs and the 6 um one with 0.72 um gaps, and the
# port register rows, 208.44 um in all, 3.28 to 1.
export DIE_AREA = 0 0 684.504 208.44
export CORE_AREA = 1.08 2.16 683.424 207.36
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_CONSTRAINTS = flow/top/pins.tcl
export PIN_EDGE_MARGIN = 2.16
export MACRO_PLACEMENT_TCL = flow/top/macros.tcl
export LANE_ORIGIN_X = 10.368
export LANE_PITCH = 84.24
export LANE_ORIGIN_Y = 2.16
export SRAM_GAP_ABOVE_LANE = 4.32
export SRAM_STACK_GAP = 0.54
export SRAM_PIN_CHANNEL = 12.0
export MACRO_ORIENTATIONS = R0
export TAP_DISTANCE = 25
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = flow/top/pdn.tcl

# The register block's fence at the north-west corner
export PLACEMENT_REGIONS_TCL = flow/top/regions.tcl
export REGS_FENCE_WIDTH = 37
export REGS_FENCE_HEIGHT = 57.36

# Scan. The top's own chains take scan ports 160 to 207, and 0 to 159 belong to the lanes.
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_CHAINS = 48
export SCAN_PORT_BASE = 160
export LANE_SCAN_CHAINS = 20
export SCAN_MAX_LENGTH = 300
export SCAN_MIN_GROUP = 50
export SCAN_BUFFER = BUFx4_ASAP7_75t_L
export SYNC_FIRST_STAGE = *first_stage*

# Placement. The top's timing-driven placement repeats exactly only on one thread
# (register-to-register slack moved by 65 ps between runs on four), so it gets one.
export PLACE_DENSITY = 0.55
export GPL_KEEP_OVERFLOW = 1
export PLACE_THREADS = 1

# DFI and PHY ports join the lanes' pins by a stub, with no buffer of the top's
export PORT_BUFFER_SKIP = dfi* lane*_rate_lo lane*_rate_ack

# Pin sides for the floorplan check, the first pattern that matches wins
export PIN_SIDES = dfi*:S lane*_clk:S lane*_rst_n:S lane*_rate_*:S wr*:N tag*:N line*:N core_*:N axil_*:W irq:W cfg_*:W scan_*:W test_mode:W

# Lane partition mlp_lane

export DESIGN_NAME = mlp_lane
export VERILOG_FILES = rtl/mlp_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/lane/*.sv))
export SYNTH_SDC = constraints/lane/func_hi.sdc
# The flow times func_hi, the tightest mode on the same paths. Shift is timed from
# its own file at each stage, and its hold is left to repair after the clock tree.
export SDC_FILE = constraints/lane/func_hi.sdc
export MODES = func_hi func_lo shift
export SDC_DIR = constraints/lane
export MODE_SDC_FILES = $(foreach mode,$(MODES),$(SDC_DIR)/$(mode).sdc)
export VIEW_SDC = constraints/lane/view.sdc

# Synthesis
export SYNTH_BLACKBOXES =
export HARD_BLOCKS =
export SYNTH_KEEP_CELLS = *.u_icg *.u_or *.u_mux *.u_select_inv

# Floorplan. The first synthesis gives 2,960 um2 of cells, and the scan swap and the
# taps bring that to 3,394 um2, which at 52% needs 6,527 um2 of core. A core of 71.928 by
# 90.18 um (1,332 sites by 334 rows) gives 6,486 um2, 1.08 um inside the die all round.
export DIE_AREA = 0 0 74.088 92.34
export CORE_AREA = 1.08 1.08 73.008 91.26
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_CONSTRAINTS = flow/lane/pins.tcl
export PIN_EDGE_MARGIN = 1.5
export PLACEMENT_REGIONS_TCL = flow/lane/regions.tcl
export DFI_BAND_DENSITY = 0.5
export CLOCK_MUX_CELLS = u_clock_mux.*
export CLOCK_MUX_WIDTH = 5.4
export CLOCK_MUX_ROWS = 10
export TAP_DISTANCE = 25
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = flow/lane/pdn.tcl

# Scan
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_CHAINS = 20
export SCAN_PORT_BASE = 0
export SCAN_MAX_LENGTH = 300
export SCAN_BUFFER = BUFx4_ASAP7_75t_L
export SCAN_MIN_GROUP = 50
# The rate mux control flops chain with the core_clk flops, see scan_stitch.tcl
export SCAN_HOST_GROUP = core_clk
export SYNC_FIRST_STAGE = *first_stage*

# Placement. The lane's placement repeats exactly on four threads.
export PLACE_DENSITY = 0.62
export GPL_KEEP_OVERFLOW = 1
export PLACE_THREADS = 4

# Pin sides for the floorplan check, the first pattern that matches wins
export PIN_SIDES = dfi_*:S lane_*:S *:N

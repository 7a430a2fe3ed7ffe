include = "signoff/mlp_lane.limits.toml"
design = "designs/mlp_lane.json"

[files]
synth = "build/mlp_lane/synth.v"
def = "build/mlp_lane/final.def"
gds = "build/mlp_lane/final.gds"

# Modes, the main one first
[[mode]]
name = "func_hi"
sdc = ["constraints/lane/func_hi.sdc"]

[[mode]]
name = "func_lo"
sdc = ["constraints/lane/func_lo.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane/shift.sdc"]

# The top's SRAMs stand in the bench, which tests the lane where it is placed
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

# Port drivers and loads, from the specification's section on port budgets
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# DFI and the PHY rate output: 65% of the lane clock
[[timing.port]]
name = ["dfi*", "lane_rate_lo"]
modes = ["func_hi", "func_lo"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

# Core side: 60% of core_clk, the top's share of the register-to-register cycle
[[timing.port]]
name = ["wr_*", "tag_*", "rd_*", "ctl_*"]
modes = ["func_hi", "func_lo"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

# Shift: every data port at 50% of scan_clk
[[timing.port]]
name = ["dfi*", "lane_rate_lo", "wr_*", "tag_*", "rd_*", "ctl_*", "scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# The register bus is 32 bits wide at every lane, and the lane's only writable register,
# QUIET_WINDOW, takes its low 16
[[allow]]
what = "unread_input"
names = ["ctl_req_wdata[16]", "ctl_req_wdata[17]", "ctl_req_wdata[18]", "ctl_req_wdata[19]",
         "ctl_req_wdata[20]", "ctl_req_wdata[21]", "ctl_req_wdata[22]", "ctl_req_wdata[23]",
         "ctl_req_wdata[24]", "ctl_req_wdata[25]", "ctl_req_wdata[26]", "ctl_req_wdata[27]",
         "ctl_req_wdata[28]", "ctl_req_wdata[29]", "ctl_req_wdata[30]", "ctl_req_wdata[31]"]
reason = "the lane's only writable register, QUIET_WINDOW, is 16 bits wide on the 32-bit register bus"

# Scan is stitched in the layout, and equivalence compares the functional mode
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement; scan_en and test_mode are 0 in function"

# Crossings

# Asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lane_rst_n"]
reason = "asynchronous reset pins, each taken as data by two-flop synchronizers in every domain that it resets, and lane_rst_n also in core_clk, where it holds the link down"

[[crossing]]
scheme = "synchroniser"
from = ["lane_rate_ack"]
reason = "the PHY's rate acknowledge is an asynchronous level, synchronized in core_clk"

# Crossing FIFOs
[[crossing]]
scheme = "synchroniser"
from = ["u_write_fifo.write_code", "u_write_fifo.read_code", "u_read_fifo.write_code"]
gated_by = ["u_link.u_core_request_sync.data_out", "u_link.u_core_echo_sync.data_out", "u_link.u_lane_request_sync.data_out", "u_link.u_lane_echo_sync.data_out"]
reason = "FIFO pointers in a cyclic Gray code, so one bit changes at a time, each bit into its own two-flop synchronizer; the link handshake clears the synchronizers while either side is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_write_fifo.storage", "u_read_fifo.storage"]
reason = "FIFO words written in the writer's clock and read only once the synchronized write pointer shows them full"

# Rate mux control
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.hi_enable", "u_clock_mux.lo_enable", "u_clock_mux.lo_parked", "u_rate_select.rate_select"]
reason = "gate enables, the lo side's parked state after a lane reset and the rate select are levels, each seen by the other clocks through two-flop synchronizers"

# PHY rate output cleared by the lo side's reset
[[crossing]]
scheme = "other"
from = ["u_clock_mux.u_lo_reset_sync.second_stage"]
to = ["lane_rate_lo"]
modes = ["func_hi"]
reason = "the lo side's reset clears lane_rate_lo while lane_clk stops for a rate handover. It moves the pin only while lane_rst_n is low, when the PHY slice is in reset with the same pin and samples nothing, and the bench asserts that with the pin high lane_rate_lo moves only as its lane_clk register can"

# The lo side's reset synchronizer reaches lane_rate_lo from the mux's lo control clock
[[timing.offset]]
name = ["u_clock_mux.u_lo_reset_sync.second_stage*"]
reason = "clocked by the rate mux's lo control clock, ahead of lane_clk's tree, since it must run while lane_clk stops for a handover. Its path to lane_rate_lo clears the pin only during a lane reset, when the PHY slice is in reset with the same pin, and is bounded without hold in the modes"

# Link handshake, rate requests and quiet window
[[crossing]]
scheme = "synchroniser"
from = ["u_link.core_request", "u_link.lane_request", "u_link.lane_running", "u_link.u_core_request_sync.data_out", "u_link.u_lane_request_sync.data_out"]
reason = "four-phase request and echo levels between the two sides of the lane"

[[crossing]]
scheme = "synchroniser"
from = ["u_quiet_window.quiet_passed", "u_registers.want_hi", "u_registers.want_lo"]
reason = "levels that stay until the other side has answered"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.quiet_window"]
reason = "QUIET_WINDOW may be written while the window runs. Its bits are synchronized apart and compared with the count in every lane cycle, and the window passes only on two equal comparisons in a row. The constraints bound every bit to the first stage within half a lane_hi period, so a value caught half changed lasts one cycle at most"

# The lane alone, for its core-side outputs during a core reset, which the top reads only
# with their valid
[[extra_bench]]
top = "lane_reset_tb"
files = ["tb/mlp_ref_pkg.sv", "tb/cells/AO22x2_ASAP7_75t_R.sv", "tb/cells/ICGx1_ASAP7_75t_R.sv",
         "tb/cells/INVx1_ASAP7_75t_R.sv", "tb/cells/OR2x2_ASAP7_75t_R.sv", "tests/lane_reset/lane_reset_tb.sv"]
plusargs = ["+test=core_reset"]

# The views that the repository keeps, compressed, equal the ones this layout gives
[[rebuilt]]
committed = "views/mlp_lane*.gz"
built = "build/mlp_lane/views/mlp_lane*.gz"

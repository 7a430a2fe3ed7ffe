include = "signoff/mlp_top.limits.toml"
design = "designs/mlp_top.json"

# The constraint audit of one mode and corner traces each of the top's 6,785 ports in turn:
# in the whole run of the build of ed278d6 it had not ended after the 60 minutes allowed
patience = 3

# cfg_clk is core_clk divided by two outside the block, with aligned rising edges
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/mlp_top/synth.v"
def = "build/mlp_top/final.def"
gds = "build/mlp_top/final.gds"

# Modes, the main one first
[[mode]]
name = "func_hi"
sdc = ["constraints/top/func_hi.sdc"]

[[mode]]
name = "func_lo"
sdc = ["constraints/top/func_lo.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/top/shift.sdc"]

# Macros
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

# The lane partition, one view a corner from the lane's view constraints
[[macro]]
name = "mlp_lane"
lef = "build/mlp_lane/mlp_lane.lef"
gds = "build/mlp_lane/final.gds"
lib = { slow = "build/mlp_lane/mlp_lane_slow.lib", typical = "build/mlp_lane/mlp_lane_typical.lib", fast = "build/mlp_lane/mlp_lane_fast.lib" }

# Port drivers and loads, from the specification's section on port budgets
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The PHY rate output travels with DFI, at 65% of the lane clock
[[timing.port]]
name = ["lane*_rate_lo"]
modes = ["func_hi", "func_lo"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

# Scan data is idle in function and is held to the core-side budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func_hi", "func_lo"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# Shift: every data port at 50% of scan_clk. The DFI read inputs stand still in shift and
# reach only deselected scan flop inputs, so the shift constraints bound them without
# hold, as function does for the scan ports; their delays here then go unused.
[[timing.port]]
name = ["dfi*", "lane*_rate_lo", "wr*", "tag*", "line*", "axil_*", "irq", "scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# The register interface ignores address bits [1:0] and the write strobes, and answers
# only OKAY (0b00) or SLVERR (0b10), as the interface specifies
[[allow]]
what = "unread_input"
names = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]",
         "axil_wstrb[0]", "axil_wstrb[1]", "axil_wstrb[2]", "axil_wstrb[3]"]
reason = "every register access is a whole 32-bit word: address bits [1:0] and the write strobes are ignored"

[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "responses are OKAY (0b00) or SLVERR (0b10), so bit 0 is always 0"

# Scan is stitched in the layout, and equivalence compares the functional mode
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement; scan_en and test_mode are 0 in function"

# Crossings

# Reset pins of the top's own domains
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
to = ["u_core_reset_sync.first_stage", "u_cfg_reset_sync.first_stage"]
reason = "asynchronous reset pins, each taken as data by a two-flop reset synchronizer in its own domain"

# Pins passed to the lanes
[[crossing]]
scheme = "other"
from = ["core_rst_n", "lane*_rst_n", "lane*_rate_ack"]
to = ["u_lane*.core_rst_n", "u_lane*.lane_rst_n", "u_lane*.lane_rate_ack"]
reason = "asynchronous levels wired to the lane partitions, which synchronize them in each of their own domains; the lane's own run checks those synchronizers"

# Lane scan outputs
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
reason = "the lanes' scan inputs pass straight from the top's scan_in ports and shift only in the shift mode, where scan_clk times them; in function scan_en holds every chain idle"

# The views that the repository keeps, compressed, equal the ones this layout gives
[[rebuilt]]
committed = "views/mlp_top*.gz"
built = "build/mlp_top/views/mlp_top*.gz"

include = "signoff/lappet_mbp.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lappet_mbp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lappet_mbp_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_2048x39"
model = ["sim/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["sim/fakeram_32x46.sv"]

[[macro]]
name = "d2d_tx_phy"
lef = "views/d2d_tx_phy.lef"
lib = { slow = "views/d2d_tx_phy_SS.lib", typical = "views/d2d_tx_phy_TT.lib", fast = "views/d2d_tx_phy_FF.lib" }
model = ["sim/d2d_tx_phy.sv"]

[[timing.analog_port]]
name = ["d2d_lane", "d2d_fclk"]
reason = "serial lanes and forwarded clock of the PHY, analog outputs wired straight to the east edge with no timing arcs"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, their chains, lockup latches and the scan_out gates are added by the flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from clk to ctl_clk"

# CROSSINGS
# The control handshake (request and acknowledge synchronizers, held address, data and read data) and the two
# reset synchronizers are entered here together with the RTL that they describe.

# POWER
# Assumed bump sites on M9, one VDD and one VSS bump in each 43.2 um cell of the die, each fed at three points
# 6 um apart along the M9 strap under it.
[power]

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
# In functional mode scan_in reaches only the SI pins that the low scan_en deselects. It keeps the event port's
# budget there so that those paths stay timed.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.355]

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
[[crossing]]
scheme = "synchroniser"
from = ["u_ctl_port.request", "core_ack"]
reason = "request and acknowledge levels of the four-phase control handshake, each through a two-flop sync_cell"

[[crossing]]
scheme = "reset"
from = ["u_ctl_port.u_sync.core_in_reset"]
reason = "a registered copy of the core reset, seen by the control side through a two-flop sync_cell"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.release_stage"]
reason = "core reset pin, asserted asynchronously and released through reset_sync"

[[crossing]]
scheme = "reset"
from = ["ctl_rst_n"]
to = ["u_ctl_reset.release_stage"]
reason = "control reset pin, asserted asynchronously and released through reset_sync"

[[crossing]]
scheme = "qualified"
from = ["core_we", "core_addr", "core_wdata"]
reason = "held in control-domain flops from before the request level rises until the acknowledge is seen, and sampled by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["core_rdata"]
reason = "held in core flops while the acknowledge level is high, and sampled by the control side only after the synchronized acknowledge"

# PHY VIEWS
# make handoff builds the PHY's views again from views/phy_views.py into the hand-off folder, and each committed
# view must equal its rebuilt copy.
[vars]
handoff = "build/flow/handoff"

[[rebuilt]]
committed = "views/d2d_tx_phy.lef"
built = "$handoff/d2d_tx_phy.lef"

[[rebuilt]]
committed = "views/d2d_tx_phy_*.lib"
built = "$handoff/d2d_tx_phy_*.lib"

# POWER
# Assumed bump sites on M9, written by scripts/bump_sites.tcl from the grid of build/flow/5_pdn.odb. The core has
# one VDD and one VSS bump in each 43.2 um cell of the die, each fed at three points 6 um apart along the M9 strap
# of its net under it. The PHY has a field of its own, 16 um bumps in two columns 25 um apart and five rows 21.6 um
# apart, centred on the PHY with the nets alternating, and each feeds every strap of its net under it at three
# points. Core bumps within 4 um of the PHY give way to the field. In the cell that holds a base or sequence store,
# the two core bumps keep their rows and stand as near the store's centre as a 21.6 um bump pitch allows, each
# feeding every strap of its net under it, including the M9 straps that the grid puts over each store.
[power]
sources.VDD = [
    ["M9", 31.280, 4.800],
    ["M9", 31.280, 10.800],
    ["M9", 31.280, 16.800],
    ["M9", 31.280, 48.000],
    ["M9", 31.280, 54.000],
    ["M9", 31.280, 60.000],
    ["M9", 31.280, 91.200],
    ["M9", 31.280, 97.200],
    ["M9", 31.280, 103.200],
    ["M9", 31.280, 134.400],
    ["M9", 31.280, 140.400],
    ["M9", 31.280, 146.400],
    ["M9", 31.280, 177.600],
    ["M9", 31.280, 183.600],
    ["M9", 31.280, 189.600],
    ["M9", 38.880, 177.600],
    ["M9", 38.880, 183.600],
    ["M9", 38.880, 189.600],
    ["M9", 31.280, 220.800],
    ["M9", 31.280, 226.800],
    ["M9", 31.280, 232.800],
    ["M9", 74.480, 4.800],
    ["M9", 74.480, 10.800],
    ["M9", 74.480, 16.800],
    ["M9", 74.480, 48.000],
    ["M9", 74.480, 54.000],
    ["M9", 74.480, 60.000],
    ["M9", 74.480, 91.200],
    ["M9", 74.480, 97.200],
    ["M9", 74.480, 103.200],
    ["M9", 74.480, 134.400],
    ["M9", 74.480, 140.400],
    ["M9", 74.480, 146.400],
    ["M9", 74.480, 177.600],
    ["M9", 74.480, 183.600],
    ["M9", 74.480, 189.600],
    ["M9", 74.480, 220.800],
    ["M9", 74.480, 226.800],
    ["M9", 74.480, 232.800],
    ["M9", 117.680, 4.800],
    ["M9", 117.680, 10.800],
    ["M9", 117.680, 16.800],
    ["M9", 117.680, 48.000],
    ["M9", 117.680, 54.000],
    ["M9", 117.680, 60.000],
    ["M9", 117.680, 91.200],
    ["M9", 117.680, 97.200],
    ["M9", 117.680, 103.200],
    ["M9", 117.680, 134.400],
    ["M9", 117.680, 140.400],
    ["M9", 117.680, 146.400],
    ["M9", 117.680, 177.600],
    ["M9", 117.680, 183.600],
    ["M9", 117.680, 189.600],
    ["M9", 117.680, 220.800],
    ["M9", 117.680, 226.800],
    ["M9", 117.680, 232.800],
    ["M9", 160.880, 4.800],
    ["M9", 160.880, 10.800],
    ["M9", 160.880, 16.800],
    ["M9", 160.880, 48.000],
    ["M9", 160.880, 54.000],
    ["M9", 160.880, 60.000],
    ["M9", 160.880, 91.200],
    ["M9", 160.880, 97.200],
    ["M9", 160.880, 103.200],
    ["M9", 160.880, 134.400],
    ["M9", 160.880, 140.400],
    ["M9", 160.880, 146.400],
    ["M9", 160.880, 177.600],
    ["M9", 160.880, 183.600],
    ["M9", 160.880, 189.600],
    ["M9", 160.880, 220.800],
    ["M9", 160.880, 226.800],
    ["M9", 160.880, 232.800],
    ["M9", 204.080, 4.800],
    ["M9", 204.080, 10.800],
    ["M9", 204.080, 16.800],
    ["M9", 204.080, 48.000],
    ["M9", 204.080, 54.000],
    ["M9", 204.080, 60.000],
    ["M9", 204.080, 91.200],
    ["M9", 204.080, 97.200],
    ["M9", 204.080, 103.200],
    ["M9", 204.080, 134.400],
    ["M9", 204.080, 140.400],
    ["M9", 204.080, 146.400],
    ["M9", 204.080, 177.600],
    ["M9", 204.080, 183.600],
    ["M9", 204.080, 189.600],
    ["M9", 204.080, 220.800],
    ["M9", 204.080, 226.800],
    ["M9", 204.080, 232.800],
    ["M9", 247.280, 4.800],
    ["M9", 247.280, 10.800],
    ["M9", 247.280, 16.800],
    ["M9", 247.280, 48.000],
    ["M9", 247.280, 54.000],
    ["M9", 247.280, 60.000],
    ["M9", 247.280, 91.200],
    ["M9", 247.280, 97.200],
    ["M9", 247.280, 103.200],
    ["M9", 247.280, 134.400],
    ["M9", 247.280, 140.400],
    ["M9", 247.280, 146.400],
    ["M9", 247.280, 177.600],
    ["M9", 247.280, 183.600],
    ["M9", 247.280, 189.600],
    ["M9", 247.280, 220.800],
    ["M9", 247.280, 226.800],
    ["M9", 247.280, 232.800],
    ["M9", 290.480, 4.800],
    ["M9", 290.480, 10.800],
    ["M9", 290.480, 16.800],
    ["M9", 290.480, 48.000],
    ["M9", 290.480, 54.000],
    ["M9", 290.480, 60.000],
    ["M9", 290.480, 91.200],
    ["M9", 290.480, 97.200],
    ["M9", 290.480, 103.200],
    ["M9", 290.480, 134.400],
    ["M9", 290.480, 140.400],
    ["M9", 290.480, 146.400],
    ["M9", 290.480, 177.600],
    ["M9", 290.480, 183.600],
    ["M9", 290.480, 189.600],
    ["M9", 290.480, 220.800],
    ["M9", 290.480, 226.800],
    ["M9", 290.480, 232.800],
    ["M9", 333.680, 4.800],
    ["M9", 333.680, 10.800],
    ["M9", 333.680, 16.800],
    ["M9", 333.680, 48.000],
    ["M9", 333.680, 54.000],
    ["M9", 333.680, 60.000],
    ["M9", 333.680, 91.200],
    ["M9", 333.680, 97.200],
    ["M9", 333.680, 103.200],
    ["M9", 333.680, 134.400],
    ["M9", 333.680, 140.400],
    ["M9", 333.680, 146.400],
    ["M9", 333.680, 177.600],
    ["M9", 333.680, 183.600],
    ["M9", 333.680, 189.600],
    ["M9", 333.680, 220.800],
    ["M9", 333.680, 226.800],
    ["M9", 333.680, 232.800],
    ["M9", 376.880, 4.800],
    ["M9", 376.880, 10.800],
    ["M9", 376.880, 16.800],
    ["M9", 376.880, 48.000],
    ["M9", 376.880, 54.000],
    ["M9", 376.880, 60.000],
    ["M9", 376.880, 91.200],
    ["M9", 376.880, 97.200],
    ["M9", 376.880, 103.200],
    ["M9", 376.880, 134.400],
    ["M9", 376.880, 140.400],
    ["M9", 376.880, 146.400],
    ["M9", 376.880, 177.600],
    ["M9", 376.880, 183.600],
    ["M9", 376.880, 189.600],
    ["M9", 376.880, 220.800],
    ["M9", 376.880, 226.800],
    ["M9", 376.880, 232.800],
    ["M9", 420.080, 4.800],
    ["M9", 420.080, 10.800],
    ["M9", 420.080, 16.800],
    ["M9", 420.080, 48.000],
    ["M9", 420.080, 54.000],
    ["M9", 420.080, 60.000],
    ["M9", 420.080, 91.200],
    ["M9", 420.080, 97.200],
    ["M9", 420.080, 103.200],
    ["M9", 420.080, 134.400],
    ["M9", 420.080, 140.400],
    ["M9", 420.080, 146.400],
    ["M9", 391.480, 177.600],
    ["M9", 391.480, 183.600],
    ["M9", 391.480, 189.600],
    ["M9", 398.480, 177.600],
    ["M9", 398.480, 183.600],
    ["M9", 398.480, 189.600],
    ["M9", 420.080, 220.800],
    ["M9", 420.080, 226.800],
    ["M9", 420.080, 232.800],
    ["M9", 463.280, 4.800],
    ["M9", 463.280, 10.800],
    ["M9", 463.280, 16.800],
    ["M9", 463.280, 48.000],
    ["M9", 463.280, 54.000],
    ["M9", 463.280, 60.000],
    ["M9", 463.280, 220.800],
    ["M9", 463.280, 226.800],
    ["M9", 463.280, 232.800],
    ["M9", 492.752, 4.800],
    ["M9", 492.752, 10.800],
    ["M9", 492.752, 16.800],
    ["M9", 492.752, 48.000],
    ["M9", 492.752, 54.000],
    ["M9", 492.752, 60.000],
    ["M9", 492.752, 220.800],
    ["M9", 492.752, 226.800],
    ["M9", 492.752, 232.800],
    ["M9", 463.280, 77.184],
    ["M9", 463.280, 83.184],
    ["M9", 463.280, 89.184],
    ["M9", 472.784, 77.184],
    ["M9", 472.784, 83.184],
    ["M9", 472.784, 89.184],
    ["M9", 492.752, 98.784],
    ["M9", 492.752, 104.784],
    ["M9", 492.752, 110.784],
    ["M9", 463.280, 120.384],
    ["M9", 463.280, 126.384],
    ["M9", 463.280, 132.384],
    ["M9", 472.784, 120.384],
    ["M9", 472.784, 126.384],
    ["M9", 472.784, 132.384],
    ["M9", 492.752, 141.984],
    ["M9", 492.752, 147.984],
    ["M9", 492.752, 153.984],
    ["M9", 463.280, 163.584],
    ["M9", 463.280, 169.584],
    ["M9", 463.280, 175.584],
    ["M9", 472.784, 163.584],
    ["M9", 472.784, 169.584],
    ["M9", 472.784, 175.584],
]
sources.VSS = [
    ["M9", 28.080, 26.400],
    ["M9", 28.080, 32.400],
    ["M9", 28.080, 38.400],
    ["M9", 28.080, 69.600],
    ["M9", 28.080, 75.600],
    ["M9", 28.080, 81.600],
    ["M9", 28.080, 112.800],
    ["M9", 28.080, 118.800],
    ["M9", 28.080, 124.800],
    ["M9", 28.080, 156.000],
    ["M9", 28.080, 162.000],
    ["M9", 28.080, 168.000],
    ["M9", 35.080, 199.200],
    ["M9", 35.080, 205.200],
    ["M9", 35.080, 211.200],
    ["M9", 28.080, 242.400],
    ["M9", 28.080, 248.400],
    ["M9", 71.280, 26.400],
    ["M9", 71.280, 32.400],
    ["M9", 71.280, 38.400],
    ["M9", 71.280, 69.600],
    ["M9", 71.280, 75.600],
    ["M9", 71.280, 81.600],
    ["M9", 71.280, 112.800],
    ["M9", 71.280, 118.800],
    ["M9", 71.280, 124.800],
    ["M9", 71.280, 156.000],
    ["M9", 71.280, 162.000],
    ["M9", 71.280, 168.000],
    ["M9", 71.280, 199.200],
    ["M9", 71.280, 205.200],
    ["M9", 71.280, 211.200],
    ["M9", 71.280, 242.400],
    ["M9", 71.280, 248.400],
    ["M9", 114.480, 26.400],
    ["M9", 114.480, 32.400],
    ["M9", 114.480, 38.400],
    ["M9", 114.480, 69.600],
    ["M9", 114.480, 75.600],
    ["M9", 114.480, 81.600],
    ["M9", 114.480, 112.800],
    ["M9", 114.480, 118.800],
    ["M9", 114.480, 124.800],
    ["M9", 114.480, 156.000],
    ["M9", 114.480, 162.000],
    ["M9", 114.480, 168.000],
    ["M9", 114.480, 199.200],
    ["M9", 114.480, 205.200],
    ["M9", 114.480, 211.200],
    ["M9", 114.480, 242.400],
    ["M9", 114.480, 248.400],
    ["M9", 157.680, 26.400],
    ["M9", 157.680, 32.400],
    ["M9", 157.680, 38.400],
    ["M9", 157.680, 69.600],
    ["M9", 157.680, 75.600],
    ["M9", 157.680, 81.600],
    ["M9", 157.680, 112.800],
    ["M9", 157.680, 118.800],
    ["M9", 157.680, 124.800],
    ["M9", 157.680, 156.000],
    ["M9", 157.680, 162.000],
    ["M9", 157.680, 168.000],
    ["M9", 157.680, 199.200],
    ["M9", 157.680, 205.200],
    ["M9", 157.680, 211.200],
    ["M9", 157.680, 242.400],
    ["M9", 157.680, 248.400],
    ["M9", 200.880, 26.400],
    ["M9", 200.880, 32.400],
    ["M9", 200.880, 38.400],
    ["M9", 200.880, 69.600],
    ["M9", 200.880, 75.600],
    ["M9", 200.880, 81.600],
    ["M9", 200.880, 112.800],
    ["M9", 200.880, 118.800],
    ["M9", 200.880, 124.800],
    ["M9", 200.880, 156.000],
    ["M9", 200.880, 162.000],
    ["M9", 200.880, 168.000],
    ["M9", 200.880, 199.200],
    ["M9", 200.880, 205.200],
    ["M9", 200.880, 211.200],
    ["M9", 200.880, 242.400],
    ["M9", 200.880, 248.400],
    ["M9", 244.080, 26.400],
    ["M9", 244.080, 32.400],
    ["M9", 244.080, 38.400],
    ["M9", 244.080, 69.600],
    ["M9", 244.080, 75.600],
    ["M9", 244.080, 81.600],
    ["M9", 244.080, 112.800],
    ["M9", 244.080, 118.800],
    ["M9", 244.080, 124.800],
    ["M9", 244.080, 156.000],
    ["M9", 244.080, 162.000],
    ["M9", 244.080, 168.000],
    ["M9", 244.080, 199.200],
    ["M9", 244.080, 205.200],
    ["M9", 244.080, 211.200],
    ["M9", 244.080, 242.400],
    ["M9", 244.080, 248.400],
    ["M9", 287.280, 26.400],
    ["M9", 287.280, 32.400],
    ["M9", 287.280, 38.400],
    ["M9", 287.280, 69.600],
    ["M9", 287.280, 75.600],
    ["M9", 287.280, 81.600],
    ["M9", 287.280, 112.800],
    ["M9", 287.280, 118.800],
    ["M9", 287.280, 124.800],
    ["M9", 287.280, 156.000],
    ["M9", 287.280, 162.000],
    ["M9", 287.280, 168.000],
    ["M9", 287.280, 199.200],
    ["M9", 287.280, 205.200],
    ["M9", 287.280, 211.200],
    ["M9", 287.280, 242.400],
    ["M9", 287.280, 248.400],
    ["M9", 330.480, 26.400],
    ["M9", 330.480, 32.400],
    ["M9", 330.480, 38.400],
    ["M9", 330.480, 69.600],
    ["M9", 330.480, 75.600],
    ["M9", 330.480, 81.600],
    ["M9", 330.480, 112.800],
    ["M9", 330.480, 118.800],
    ["M9", 330.480, 124.800],
    ["M9", 330.480, 156.000],
    ["M9", 330.480, 162.000],
    ["M9", 330.480, 168.000],
    ["M9", 330.480, 199.200],
    ["M9", 330.480, 205.200],
    ["M9", 330.480, 211.200],
    ["M9", 330.480, 242.400],
    ["M9", 330.480, 248.400],
    ["M9", 373.680, 26.400],
    ["M9", 373.680, 32.400],
    ["M9", 373.680, 38.400],
    ["M9", 373.680, 69.600],
    ["M9", 373.680, 75.600],
    ["M9", 373.680, 81.600],
    ["M9", 373.680, 112.800],
    ["M9", 373.680, 118.800],
    ["M9", 373.680, 124.800],
    ["M9", 373.680, 156.000],
    ["M9", 373.680, 162.000],
    ["M9", 373.680, 168.000],
    ["M9", 373.680, 199.200],
    ["M9", 373.680, 205.200],
    ["M9", 373.680, 211.200],
    ["M9", 373.680, 242.400],
    ["M9", 373.680, 248.400],
    ["M9", 416.880, 26.400],
    ["M9", 416.880, 32.400],
    ["M9", 416.880, 38.400],
    ["M9", 416.880, 69.600],
    ["M9", 416.880, 75.600],
    ["M9", 416.880, 81.600],
    ["M9", 416.880, 112.800],
    ["M9", 416.880, 118.800],
    ["M9", 416.880, 124.800],
    ["M9", 416.880, 156.000],
    ["M9", 416.880, 162.000],
    ["M9", 416.880, 168.000],
    ["M9", 395.280, 199.200],
    ["M9", 395.280, 205.200],
    ["M9", 395.280, 211.200],
    ["M9", 416.880, 242.400],
    ["M9", 416.880, 248.400],
    ["M9", 460.080, 26.400],
    ["M9", 460.080, 32.400],
    ["M9", 460.080, 38.400],
    ["M9", 460.080, 199.200],
    ["M9", 460.080, 205.200],
    ["M9", 460.080, 211.200],
    ["M9", 460.080, 242.400],
    ["M9", 460.080, 248.400],
    ["M9", 497.744, 26.400],
    ["M9", 497.744, 32.400],
    ["M9", 497.744, 38.400],
    ["M9", 497.744, 199.200],
    ["M9", 497.744, 205.200],
    ["M9", 497.744, 211.200],
    ["M9", 497.744, 242.400],
    ["M9", 497.744, 248.400],
    ["M9", 488.680, 77.184],
    ["M9", 488.680, 83.184],
    ["M9", 488.680, 89.184],
    ["M9", 497.744, 77.184],
    ["M9", 497.744, 83.184],
    ["M9", 497.744, 89.184],
    ["M9", 503.280, 77.184],
    ["M9", 503.280, 83.184],
    ["M9", 503.280, 89.184],
    ["M9", 467.792, 98.784],
    ["M9", 467.792, 104.784],
    ["M9", 467.792, 110.784],
    ["M9", 477.776, 98.784],
    ["M9", 477.776, 104.784],
    ["M9", 477.776, 110.784],
    ["M9", 488.680, 120.384],
    ["M9", 488.680, 126.384],
    ["M9", 488.680, 132.384],
    ["M9", 497.744, 120.384],
    ["M9", 497.744, 126.384],
    ["M9", 497.744, 132.384],
    ["M9", 503.280, 120.384],
    ["M9", 503.280, 126.384],
    ["M9", 503.280, 132.384],
    ["M9", 467.792, 141.984],
    ["M9", 467.792, 147.984],
    ["M9", 467.792, 153.984],
    ["M9", 477.776, 141.984],
    ["M9", 477.776, 147.984],
    ["M9", 477.776, 153.984],
    ["M9", 488.680, 163.584],
    ["M9", 488.680, 169.584],
    ["M9", 488.680, 175.584],
    ["M9", 497.744, 163.584],
    ["M9", 497.744, 169.584],
    ["M9", 497.744, 175.584],
    ["M9", 503.280, 163.584],
    ["M9", 503.280, 169.584],
    ["M9", 503.280, 175.584],
]

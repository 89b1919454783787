# ------------------------------------------------------------------
# bannock_xbar.toml
# Tile top-level sign-off configuration
# ------------------------------------------------------------------

include = "signoff/bannock_xbar.limits.toml"
design  = "design.json"

[files]
synth = "build/syn/bannock_xbar/synth.v"
def   = "build/pd/bannock_xbar/final.def"
gds   = "build/pd/bannock_xbar/final.gds"

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# The kit's model has other ports than its LEF and Liberty.
[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# The hardened partition, by the views of its placed and routed block
[[macro]]
name = "xbar_port"
lef  = "build/pd/xbar_port/views/xbar_port.lef"
gds  = "build/pd/xbar_port/final.gds"
lib  = { slow = "build/pd/xbar_port/views/xbar_port_WC.lib", typical = "build/pd/xbar_port/views/xbar_port_TC.lib", fast = "build/pd/xbar_port/views/xbar_port_BC.lib" }

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bannock_xbar.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bannock_xbar.shift.sdc"]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

# The limits give the link and row budgets in func, and shift keeps
# them.  Ring ports take half the ring period on each side, and scan
# ports half the shift period.
[[timing.port]]
name      = "link*"
modes     = ["shift"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = "row_*"
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = "ring_*"
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan pins carry no functional data; in func they keep 100 ps outside
# the tile so that the chain ends stay timed.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "resets are held inactive while the chains shift"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous tile inputs, each into the two-flop reset synchronizers of the spine and the partitions"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_spine.u_core_reset.rst_n"]
gated_by = ["u_spine.u_ring_reset.rst_n"]
reason   = "the ring stop's view of the core domain reset"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# One bump per rail every 50 um on M9 straps, VDD on x = 25 + 50i and
# VSS on x = 50 + 50i.  Each bump is fed at three points 7 um apart
# along its strap, to stand for the width of the pad.
[power]
sources.VDD = [
  ["M9",  25.0,  18.0], ["M9",  25.0,  25.0], ["M9",  25.0,  32.0],
  ["M9",  25.0,  68.0], ["M9",  25.0,  75.0], ["M9",  25.0,  82.0],
  ["M9",  25.0, 118.0], ["M9",  25.0, 125.0], ["M9",  25.0, 132.0],
  ["M9",  25.0, 168.0], ["M9",  25.0, 175.0], ["M9",  25.0, 182.0],
  ["M9",  25.0, 218.0], ["M9",  25.0, 225.0], ["M9",  25.0, 232.0],
  ["M9",  25.0, 268.0], ["M9",  25.0, 275.0], ["M9",  25.0, 282.0],
  ["M9",  25.0, 318.0], ["M9",  25.0, 325.0], ["M9",  25.0, 332.0],
  ["M9",  25.0, 368.0], ["M9",  25.0, 375.0], ["M9",  25.0, 382.0],
  ["M9",  75.0,  18.0], ["M9",  75.0,  25.0], ["M9",  75.0,  32.0],
  ["M9",  75.0,  68.0], ["M9",  75.0,  75.0], ["M9",  75.0,  82.0],
  ["M9",  75.0, 118.0], ["M9",  75.0, 125.0], ["M9",  75.0, 132.0],
  ["M9",  75.0, 168.0], ["M9",  75.0, 175.0], ["M9",  75.0, 182.0],
  ["M9",  75.0, 218.0], ["M9",  75.0, 225.0], ["M9",  75.0, 232.0],
  ["M9",  75.0, 268.0], ["M9",  75.0, 275.0], ["M9",  75.0, 282.0],
  ["M9",  75.0, 318.0], ["M9",  75.0, 325.0], ["M9",  75.0, 332.0],
  ["M9",  75.0, 368.0], ["M9",  75.0, 375.0], ["M9",  75.0, 382.0],
  ["M9", 125.0,  18.0], ["M9", 125.0,  25.0], ["M9", 125.0,  32.0],
  ["M9", 125.0,  68.0], ["M9", 125.0,  75.0], ["M9", 125.0,  82.0],
  ["M9", 125.0, 118.0], ["M9", 125.0, 125.0], ["M9", 125.0, 132.0],
  ["M9", 125.0, 168.0], ["M9", 125.0, 175.0], ["M9", 125.0, 182.0],
  ["M9", 125.0, 218.0], ["M9", 125.0, 225.0], ["M9", 125.0, 232.0],
  ["M9", 125.0, 268.0], ["M9", 125.0, 275.0], ["M9", 125.0, 282.0],
  ["M9", 125.0, 318.0], ["M9", 125.0, 325.0], ["M9", 125.0, 332.0],
  ["M9", 125.0, 368.0], ["M9", 125.0, 375.0], ["M9", 125.0, 382.0],
  ["M9", 175.0,  18.0], ["M9", 175.0,  25.0], ["M9", 175.0,  32.0],
  ["M9", 175.0,  68.0], ["M9", 175.0,  75.0], ["M9", 175.0,  82.0],
  ["M9", 175.0, 118.0], ["M9", 175.0, 125.0], ["M9", 175.0, 132.0],
  ["M9", 175.0, 168.0], ["M9", 175.0, 175.0], ["M9", 175.0, 182.0],
  ["M9", 175.0, 218.0], ["M9", 175.0, 225.0], ["M9", 175.0, 232.0],
  ["M9", 175.0, 268.0], ["M9", 175.0, 275.0], ["M9", 175.0, 282.0],
  ["M9", 175.0, 318.0], ["M9", 175.0, 325.0], ["M9", 175.0, 332.0],
  ["M9", 175.0, 368.0], ["M9", 175.0, 375.0], ["M9", 175.0, 382.0],
  ["M9", 225.0,  18.0], ["M9", 225.0,  25.0], ["M9", 225.0,  32.0],
  ["M9", 225.0,  68.0], ["M9", 225.0,  75.0], ["M9", 225.0,  82.0],
  ["M9", 225.0, 118.0], ["M9", 225.0, 125.0], ["M9", 225.0, 132.0],
  ["M9", 225.0, 168.0], ["M9", 225.0, 175.0], ["M9", 225.0, 182.0],
  ["M9", 225.0, 218.0], ["M9", 225.0, 225.0], ["M9", 225.0, 232.0],
  ["M9", 225.0, 268.0], ["M9", 225.0, 275.0], ["M9", 225.0, 282.0],
  ["M9", 225.0, 318.0], ["M9", 225.0, 325.0], ["M9", 225.0, 332.0],
  ["M9", 225.0, 368.0], ["M9", 225.0, 375.0], ["M9", 225.0, 382.0],
  ["M9", 275.0,  18.0], ["M9", 275.0,  25.0], ["M9", 275.0,  32.0],
  ["M9", 275.0,  68.0], ["M9", 275.0,  75.0], ["M9", 275.0,  82.0],
  ["M9", 275.0, 118.0], ["M9", 275.0, 125.0], ["M9", 275.0, 132.0],
  ["M9", 275.0, 168.0], ["M9", 275.0, 175.0], ["M9", 275.0, 182.0],
  ["M9", 275.0, 218.0], ["M9", 275.0, 225.0], ["M9", 275.0, 232.0],
  ["M9", 275.0, 268.0], ["M9", 275.0, 275.0], ["M9", 275.0, 282.0],
  ["M9", 275.0, 318.0], ["M9", 275.0, 325.0], ["M9", 275.0, 332.0],
  ["M9", 275.0, 368.0], ["M9", 275.0, 375.0], ["M9", 275.0, 382.0],
  ["M9", 325.0,  18.0], ["M9", 325.0,  25.0], ["M9", 325.0,  32.0],
  ["M9", 325.0,  68.0], ["M9", 325.0,  75.0], ["M9", 325.0,  82.0],
  ["M9", 325.0, 118.0], ["M9", 325.0, 125.0], ["M9", 325.0, 132.0],
  ["M9", 325.0, 168.0], ["M9", 325.0, 175.0], ["M9", 325.0, 182.0],
  ["M9", 325.0, 218.0], ["M9", 325.0, 225.0], ["M9", 325.0, 232.0],
  ["M9", 325.0, 268.0], ["M9", 325.0, 275.0], ["M9", 325.0, 282.0],
  ["M9", 325.0, 318.0], ["M9", 325.0, 325.0], ["M9", 325.0, 332.0],
  ["M9", 325.0, 368.0], ["M9", 325.0, 375.0], ["M9", 325.0, 382.0],
]
sources.VSS = [
  ["M9",  50.0,  43.0], ["M9",  50.0,  50.0], ["M9",  50.0,  57.0],
  ["M9",  50.0,  93.0], ["M9",  50.0, 100.0], ["M9",  50.0, 107.0],
  ["M9",  50.0, 143.0], ["M9",  50.0, 150.0], ["M9",  50.0, 157.0],
  ["M9",  50.0, 193.0], ["M9",  50.0, 200.0], ["M9",  50.0, 207.0],
  ["M9",  50.0, 243.0], ["M9",  50.0, 250.0], ["M9",  50.0, 257.0],
  ["M9",  50.0, 293.0], ["M9",  50.0, 300.0], ["M9",  50.0, 307.0],
  ["M9",  50.0, 343.0], ["M9",  50.0, 350.0], ["M9",  50.0, 357.0],
  ["M9", 100.0,  43.0], ["M9", 100.0,  50.0], ["M9", 100.0,  57.0],
  ["M9", 100.0,  93.0], ["M9", 100.0, 100.0], ["M9", 100.0, 107.0],
  ["M9", 100.0, 143.0], ["M9", 100.0, 150.0], ["M9", 100.0, 157.0],
  ["M9", 100.0, 193.0], ["M9", 100.0, 200.0], ["M9", 100.0, 207.0],
  ["M9", 100.0, 243.0], ["M9", 100.0, 250.0], ["M9", 100.0, 257.0],
  ["M9", 100.0, 293.0], ["M9", 100.0, 300.0], ["M9", 100.0, 307.0],
  ["M9", 100.0, 343.0], ["M9", 100.0, 350.0], ["M9", 100.0, 357.0],
  ["M9", 150.0,  43.0], ["M9", 150.0,  50.0], ["M9", 150.0,  57.0],
  ["M9", 150.0,  93.0], ["M9", 150.0, 100.0], ["M9", 150.0, 107.0],
  ["M9", 150.0, 143.0], ["M9", 150.0, 150.0], ["M9", 150.0, 157.0],
  ["M9", 150.0, 193.0], ["M9", 150.0, 200.0], ["M9", 150.0, 207.0],
  ["M9", 150.0, 243.0], ["M9", 150.0, 250.0], ["M9", 150.0, 257.0],
  ["M9", 150.0, 293.0], ["M9", 150.0, 300.0], ["M9", 150.0, 307.0],
  ["M9", 150.0, 343.0], ["M9", 150.0, 350.0], ["M9", 150.0, 357.0],
  ["M9", 200.0,  43.0], ["M9", 200.0,  50.0], ["M9", 200.0,  57.0],
  ["M9", 200.0,  93.0], ["M9", 200.0, 100.0], ["M9", 200.0, 107.0],
  ["M9", 200.0, 143.0], ["M9", 200.0, 150.0], ["M9", 200.0, 157.0],
  ["M9", 200.0, 193.0], ["M9", 200.0, 200.0], ["M9", 200.0, 207.0],
  ["M9", 200.0, 243.0], ["M9", 200.0, 250.0], ["M9", 200.0, 257.0],
  ["M9", 200.0, 293.0], ["M9", 200.0, 300.0], ["M9", 200.0, 307.0],
  ["M9", 200.0, 343.0], ["M9", 200.0, 350.0], ["M9", 200.0, 357.0],
  ["M9", 250.0,  43.0], ["M9", 250.0,  50.0], ["M9", 250.0,  57.0],
  ["M9", 250.0,  93.0], ["M9", 250.0, 100.0], ["M9", 250.0, 107.0],
  ["M9", 250.0, 143.0], ["M9", 250.0, 150.0], ["M9", 250.0, 157.0],
  ["M9", 250.0, 193.0], ["M9", 250.0, 200.0], ["M9", 250.0, 207.0],
  ["M9", 250.0, 243.0], ["M9", 250.0, 250.0], ["M9", 250.0, 257.0],
  ["M9", 250.0, 293.0], ["M9", 250.0, 300.0], ["M9", 250.0, 307.0],
  ["M9", 250.0, 343.0], ["M9", 250.0, 350.0], ["M9", 250.0, 357.0],
  ["M9", 300.0,  43.0], ["M9", 300.0,  50.0], ["M9", 300.0,  57.0],
  ["M9", 300.0,  93.0], ["M9", 300.0, 100.0], ["M9", 300.0, 107.0],
  ["M9", 300.0, 143.0], ["M9", 300.0, 150.0], ["M9", 300.0, 157.0],
  ["M9", 300.0, 193.0], ["M9", 300.0, 200.0], ["M9", 300.0, 207.0],
  ["M9", 300.0, 243.0], ["M9", 300.0, 250.0], ["M9", 300.0, 257.0],
  ["M9", 300.0, 293.0], ["M9", 300.0, 300.0], ["M9", 300.0, 307.0],
  ["M9", 300.0, 343.0], ["M9", 300.0, 350.0], ["M9", 300.0, 357.0],
  ["M9", 350.0,  43.0], ["M9", 350.0,  50.0], ["M9", 350.0,  57.0],
  ["M9", 350.0,  93.0], ["M9", 350.0, 100.0], ["M9", 350.0, 107.0],
  ["M9", 350.0, 143.0], ["M9", 350.0, 150.0], ["M9", 350.0, 157.0],
  ["M9", 350.0, 193.0], ["M9", 350.0, 200.0], ["M9", 350.0, 207.0],
  ["M9", 350.0, 243.0], ["M9", 350.0, 250.0], ["M9", 350.0, 257.0],
  ["M9", 350.0, 293.0], ["M9", 350.0, 300.0], ["M9", 350.0, 307.0],
  ["M9", 350.0, 343.0], ["M9", 350.0, 350.0], ["M9", 350.0, 357.0],
]

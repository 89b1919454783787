# ------------------------------------------------------------------
# bannock_xbar.toml
# Tile top-level sign-off configuration
# ------------------------------------------------------------------

include = "signoff/bannock_xbar.limits.toml"
design  = "design.json"

# The tile's timing audit at func/SS had not finished after 60 minutes in
# run 05 (run 2), so every tool's time-out is tripled.
patience = 3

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
scheme = "other"
from   = ["core_rst_n", "ring_rst_n"]
to     = ["u_port*.core_rst_n", "u_port*.ring_rst_n"]
modes  = ["func"]
reason = "each partition takes the raw resets into its own two-flop reset synchronizers, which the partition's own crossings check judges"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous tile inputs, each into the two-flop reset synchronizers of the spine and the partitions"

# In func the scan pins carry no data: scan_en is held at 0, so no
# chain shifts.  They are timed on core_clk only so that no chain end is
# unbounded, and the ring_clk chains' ends therefore meet ring_clk
# registers across the clocks.
[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_port*.scan_in"]
modes  = ["func"]
reason = "scan inputs of the ring_clk chains; no chain shifts while scan_en is 0 in this mode"

[[crossing]]
scheme = "other"
from   = ["u_port*.scan_out", "u_spine.u_core_ready.q"]
to     = ["scan_out"]
modes  = ["func"]
reason = "scan outputs of the ring_clk chains; no chain shifts while scan_en is 0 in this mode"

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

# One bump per rail every 50 um on the M9 straps, which stand at
# 2.54 + 25i um (VSS) and 15.04 + 25i um (VDD) from the die's west edge
# whatever its width: VDD bumps on x = 15.04 + 50i, y = 25 + 50j, and
# VSS bumps on x = 27.54 + 50i, y = 50 + 50j.  Each bump is fed at three
# points 7 um apart along its strap, to stand for the width of the pad.
[power]
sources.VDD = [
  ["M9",  15.04,  18.0], ["M9",  15.04,  25.0], ["M9",  15.04,  32.0],
  ["M9",  15.04,  68.0], ["M9",  15.04,  75.0], ["M9",  15.04,  82.0],
  ["M9",  15.04, 118.0], ["M9",  15.04, 125.0], ["M9",  15.04, 132.0],
  ["M9",  15.04, 168.0], ["M9",  15.04, 175.0], ["M9",  15.04, 182.0],
  ["M9",  15.04, 218.0], ["M9",  15.04, 225.0], ["M9",  15.04, 232.0],
  ["M9",  15.04, 268.0], ["M9",  15.04, 275.0], ["M9",  15.04, 282.0],
  ["M9",  15.04, 318.0], ["M9",  15.04, 325.0], ["M9",  15.04, 332.0],
  ["M9",  15.04, 368.0], ["M9",  15.04, 375.0], ["M9",  15.04, 382.0],
  ["M9",  65.04,  18.0], ["M9",  65.04,  25.0], ["M9",  65.04,  32.0],
  ["M9",  65.04,  68.0], ["M9",  65.04,  75.0], ["M9",  65.04,  82.0],
  ["M9",  65.04, 118.0], ["M9",  65.04, 125.0], ["M9",  65.04, 132.0],
  ["M9",  65.04, 168.0], ["M9",  65.04, 175.0], ["M9",  65.04, 182.0],
  ["M9",  65.04, 218.0], ["M9",  65.04, 225.0], ["M9",  65.04, 232.0],
  ["M9",  65.04, 268.0], ["M9",  65.04, 275.0], ["M9",  65.04, 282.0],
  ["M9",  65.04, 318.0], ["M9",  65.04, 325.0], ["M9",  65.04, 332.0],
  ["M9",  65.04, 368.0], ["M9",  65.04, 375.0], ["M9",  65.04, 382.0],
  ["M9", 115.04,  18.0], ["M9", 115.04,  25.0], ["M9", 115.04,  32.0],
  ["M9", 115.04,  68.0], ["M9", 115.04,  75.0], ["M9", 115.04,  82.0],
  ["M9", 115.04, 118.0], ["M9", 115.04, 125.0], ["M9", 115.04, 132.0],
  ["M9", 115.04, 168.0], ["M9", 115.04, 175.0], ["M9", 115.04, 182.0],
  ["M9", 115.04, 218.0], ["M9", 115.04, 225.0], ["M9", 115.04, 232.0],
  ["M9", 115.04, 268.0], ["M9", 115.04, 275.0], ["M9", 115.04, 282.0],
  ["M9", 115.04, 318.0], ["M9", 115.04, 325.0], ["M9", 115.04, 332.0],
  ["M9", 115.04, 368.0], ["M9", 115.04, 375.0], ["M9", 115.04, 382.0],
  ["M9", 165.04,  18.0], ["M9", 165.04,  25.0], ["M9", 165.04,  32.0],
  ["M9", 165.04,  68.0], ["M9", 165.04,  75.0], ["M9", 165.04,  82.0],
  ["M9", 165.04, 118.0], ["M9", 165.04, 125.0], ["M9", 165.04, 132.0],
  ["M9", 165.04, 168.0], ["M9", 165.04, 175.0], ["M9", 165.04, 182.0],
  ["M9", 165.04, 218.0], ["M9", 165.04, 225.0], ["M9", 165.04, 232.0],
  ["M9", 165.04, 268.0], ["M9", 165.04, 275.0], ["M9", 165.04, 282.0],
  ["M9", 165.04, 318.0], ["M9", 165.04, 325.0], ["M9", 165.04, 332.0],
  ["M9", 165.04, 368.0], ["M9", 165.04, 375.0], ["M9", 165.04, 382.0],
  ["M9", 215.04,  18.0], ["M9", 215.04,  25.0], ["M9", 215.04,  32.0],
  ["M9", 215.04,  68.0], ["M9", 215.04,  75.0], ["M9", 215.04,  82.0],
  ["M9", 215.04, 118.0], ["M9", 215.04, 125.0], ["M9", 215.04, 132.0],
  ["M9", 215.04, 168.0], ["M9", 215.04, 175.0], ["M9", 215.04, 182.0],
  ["M9", 215.04, 218.0], ["M9", 215.04, 225.0], ["M9", 215.04, 232.0],
  ["M9", 215.04, 268.0], ["M9", 215.04, 275.0], ["M9", 215.04, 282.0],
  ["M9", 215.04, 318.0], ["M9", 215.04, 325.0], ["M9", 215.04, 332.0],
  ["M9", 215.04, 368.0], ["M9", 215.04, 375.0], ["M9", 215.04, 382.0],
  ["M9", 265.04,  18.0], ["M9", 265.04,  25.0], ["M9", 265.04,  32.0],
  ["M9", 265.04,  68.0], ["M9", 265.04,  75.0], ["M9", 265.04,  82.0],
  ["M9", 265.04, 118.0], ["M9", 265.04, 125.0], ["M9", 265.04, 132.0],
  ["M9", 265.04, 168.0], ["M9", 265.04, 175.0], ["M9", 265.04, 182.0],
  ["M9", 265.04, 218.0], ["M9", 265.04, 225.0], ["M9", 265.04, 232.0],
  ["M9", 265.04, 268.0], ["M9", 265.04, 275.0], ["M9", 265.04, 282.0],
  ["M9", 265.04, 318.0], ["M9", 265.04, 325.0], ["M9", 265.04, 332.0],
  ["M9", 265.04, 368.0], ["M9", 265.04, 375.0], ["M9", 265.04, 382.0],
  ["M9", 315.04,  18.0], ["M9", 315.04,  25.0], ["M9", 315.04,  32.0],
  ["M9", 315.04,  68.0], ["M9", 315.04,  75.0], ["M9", 315.04,  82.0],
  ["M9", 315.04, 118.0], ["M9", 315.04, 125.0], ["M9", 315.04, 132.0],
  ["M9", 315.04, 168.0], ["M9", 315.04, 175.0], ["M9", 315.04, 182.0],
  ["M9", 315.04, 218.0], ["M9", 315.04, 225.0], ["M9", 315.04, 232.0],
  ["M9", 315.04, 268.0], ["M9", 315.04, 275.0], ["M9", 315.04, 282.0],
  ["M9", 315.04, 318.0], ["M9", 315.04, 325.0], ["M9", 315.04, 332.0],
  ["M9", 315.04, 368.0], ["M9", 315.04, 375.0], ["M9", 315.04, 382.0],
  ["M9", 365.04,  18.0], ["M9", 365.04,  25.0], ["M9", 365.04,  32.0],
  ["M9", 365.04,  68.0], ["M9", 365.04,  75.0], ["M9", 365.04,  82.0],
  ["M9", 365.04, 118.0], ["M9", 365.04, 125.0], ["M9", 365.04, 132.0],
  ["M9", 365.04, 168.0], ["M9", 365.04, 175.0], ["M9", 365.04, 182.0],
  ["M9", 365.04, 218.0], ["M9", 365.04, 225.0], ["M9", 365.04, 232.0],
  ["M9", 365.04, 268.0], ["M9", 365.04, 275.0], ["M9", 365.04, 282.0],
  ["M9", 365.04, 318.0], ["M9", 365.04, 325.0], ["M9", 365.04, 332.0],
  ["M9", 365.04, 368.0], ["M9", 365.04, 375.0], ["M9", 365.04, 382.0],
]
sources.VSS = [
  ["M9",  27.54,  43.0], ["M9",  27.54,  50.0], ["M9",  27.54,  57.0],
  ["M9",  27.54,  93.0], ["M9",  27.54, 100.0], ["M9",  27.54, 107.0],
  ["M9",  27.54, 143.0], ["M9",  27.54, 150.0], ["M9",  27.54, 157.0],
  ["M9",  27.54, 193.0], ["M9",  27.54, 200.0], ["M9",  27.54, 207.0],
  ["M9",  27.54, 243.0], ["M9",  27.54, 250.0], ["M9",  27.54, 257.0],
  ["M9",  27.54, 293.0], ["M9",  27.54, 300.0], ["M9",  27.54, 307.0],
  ["M9",  27.54, 343.0], ["M9",  27.54, 350.0], ["M9",  27.54, 357.0],
  ["M9",  27.54, 393.0], ["M9",  27.54, 400.0], ["M9",  27.54, 407.0],
  ["M9",  77.54,  43.0], ["M9",  77.54,  50.0], ["M9",  77.54,  57.0],
  ["M9",  77.54,  93.0], ["M9",  77.54, 100.0], ["M9",  77.54, 107.0],
  ["M9",  77.54, 143.0], ["M9",  77.54, 150.0], ["M9",  77.54, 157.0],
  ["M9",  77.54, 193.0], ["M9",  77.54, 200.0], ["M9",  77.54, 207.0],
  ["M9",  77.54, 243.0], ["M9",  77.54, 250.0], ["M9",  77.54, 257.0],
  ["M9",  77.54, 293.0], ["M9",  77.54, 300.0], ["M9",  77.54, 307.0],
  ["M9",  77.54, 343.0], ["M9",  77.54, 350.0], ["M9",  77.54, 357.0],
  ["M9",  77.54, 393.0], ["M9",  77.54, 400.0], ["M9",  77.54, 407.0],
  ["M9", 127.54,  43.0], ["M9", 127.54,  50.0], ["M9", 127.54,  57.0],
  ["M9", 127.54,  93.0], ["M9", 127.54, 100.0], ["M9", 127.54, 107.0],
  ["M9", 127.54, 143.0], ["M9", 127.54, 150.0], ["M9", 127.54, 157.0],
  ["M9", 127.54, 193.0], ["M9", 127.54, 200.0], ["M9", 127.54, 207.0],
  ["M9", 127.54, 243.0], ["M9", 127.54, 250.0], ["M9", 127.54, 257.0],
  ["M9", 127.54, 293.0], ["M9", 127.54, 300.0], ["M9", 127.54, 307.0],
  ["M9", 127.54, 343.0], ["M9", 127.54, 350.0], ["M9", 127.54, 357.0],
  ["M9", 127.54, 393.0], ["M9", 127.54, 400.0], ["M9", 127.54, 407.0],
  ["M9", 177.54,  43.0], ["M9", 177.54,  50.0], ["M9", 177.54,  57.0],
  ["M9", 177.54,  93.0], ["M9", 177.54, 100.0], ["M9", 177.54, 107.0],
  ["M9", 177.54, 143.0], ["M9", 177.54, 150.0], ["M9", 177.54, 157.0],
  ["M9", 177.54, 193.0], ["M9", 177.54, 200.0], ["M9", 177.54, 207.0],
  ["M9", 177.54, 243.0], ["M9", 177.54, 250.0], ["M9", 177.54, 257.0],
  ["M9", 177.54, 293.0], ["M9", 177.54, 300.0], ["M9", 177.54, 307.0],
  ["M9", 177.54, 343.0], ["M9", 177.54, 350.0], ["M9", 177.54, 357.0],
  ["M9", 177.54, 393.0], ["M9", 177.54, 400.0], ["M9", 177.54, 407.0],
  ["M9", 227.54,  43.0], ["M9", 227.54,  50.0], ["M9", 227.54,  57.0],
  ["M9", 227.54,  93.0], ["M9", 227.54, 100.0], ["M9", 227.54, 107.0],
  ["M9", 227.54, 143.0], ["M9", 227.54, 150.0], ["M9", 227.54, 157.0],
  ["M9", 227.54, 193.0], ["M9", 227.54, 200.0], ["M9", 227.54, 207.0],
  ["M9", 227.54, 243.0], ["M9", 227.54, 250.0], ["M9", 227.54, 257.0],
  ["M9", 227.54, 293.0], ["M9", 227.54, 300.0], ["M9", 227.54, 307.0],
  ["M9", 227.54, 343.0], ["M9", 227.54, 350.0], ["M9", 227.54, 357.0],
  ["M9", 227.54, 393.0], ["M9", 227.54, 400.0], ["M9", 227.54, 407.0],
  ["M9", 277.54,  43.0], ["M9", 277.54,  50.0], ["M9", 277.54,  57.0],
  ["M9", 277.54,  93.0], ["M9", 277.54, 100.0], ["M9", 277.54, 107.0],
  ["M9", 277.54, 143.0], ["M9", 277.54, 150.0], ["M9", 277.54, 157.0],
  ["M9", 277.54, 193.0], ["M9", 277.54, 200.0], ["M9", 277.54, 207.0],
  ["M9", 277.54, 243.0], ["M9", 277.54, 250.0], ["M9", 277.54, 257.0],
  ["M9", 277.54, 293.0], ["M9", 277.54, 300.0], ["M9", 277.54, 307.0],
  ["M9", 277.54, 343.0], ["M9", 277.54, 350.0], ["M9", 277.54, 357.0],
  ["M9", 277.54, 393.0], ["M9", 277.54, 400.0], ["M9", 277.54, 407.0],
  ["M9", 327.54,  43.0], ["M9", 327.54,  50.0], ["M9", 327.54,  57.0],
  ["M9", 327.54,  93.0], ["M9", 327.54, 100.0], ["M9", 327.54, 107.0],
  ["M9", 327.54, 143.0], ["M9", 327.54, 150.0], ["M9", 327.54, 157.0],
  ["M9", 327.54, 193.0], ["M9", 327.54, 200.0], ["M9", 327.54, 207.0],
  ["M9", 327.54, 243.0], ["M9", 327.54, 250.0], ["M9", 327.54, 257.0],
  ["M9", 327.54, 293.0], ["M9", 327.54, 300.0], ["M9", 327.54, 307.0],
  ["M9", 327.54, 343.0], ["M9", 327.54, 350.0], ["M9", 327.54, 357.0],
  ["M9", 327.54, 393.0], ["M9", 327.54, 400.0], ["M9", 327.54, 407.0],
  ["M9", 377.54,  43.0], ["M9", 377.54,  50.0], ["M9", 377.54,  57.0],
  ["M9", 377.54,  93.0], ["M9", 377.54, 100.0], ["M9", 377.54, 107.0],
  ["M9", 377.54, 143.0], ["M9", 377.54, 150.0], ["M9", 377.54, 157.0],
  ["M9", 377.54, 193.0], ["M9", 377.54, 200.0], ["M9", 377.54, 207.0],
  ["M9", 377.54, 243.0], ["M9", 377.54, 250.0], ["M9", 377.54, 257.0],
  ["M9", 377.54, 293.0], ["M9", 377.54, 300.0], ["M9", 377.54, 307.0],
  ["M9", 377.54, 343.0], ["M9", 377.54, 350.0], ["M9", 377.54, 357.0],
  ["M9", 377.54, 393.0], ["M9", 377.54, 400.0], ["M9", 377.54, 407.0],
]

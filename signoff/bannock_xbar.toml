# ------------------------------------------------------------------
# bannock_xbar.toml
# Tile top-level sign-off configuration
# ------------------------------------------------------------------

include = "signoff/bannock_xbar.limits.toml"
design  = "design.json"

# The timing audit searches from each of the tile's 4,819 ports twice, at
# about 1.2 s a search on one thread, so it needs about 200 minutes (run 06).
# Every tool's time-out is multiplied by five to cover it.
patience = 5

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

# One bump per rail every 50 um, each fed at three points 7 um apart
# along one M9 strap of its net, to stand for the width of the pad.  The
# M9 straps stand every 6.25 um per rail, VSS at 2.54 + 6.25i um and VDD
# at 5.665 + 6.25i um from the die's west edge, so VDD bumps are placed
# at x = 18.165 + 50i, y = 25 + 50j and VSS bumps at x = 27.54 + 50i,
# y = 50 + 50j.
#
# Each partition counts with the 61.792 mW of its run 7, which is the
# 77.792 mW measured there less the 8 x 2.0 mW that its limits then
# added to the register files' Liberty power.  The partition's own run
# gives 61.73 mW on the layouts of 0ff5f4c (integration notes, section
# 6.2).
[power]
macro_mw.xbar_port = 61.792
sources.VDD = [
  ["M9",  18.165,   18.0], ["M9",  18.165,   25.0], ["M9",  18.165,   32.0],
  ["M9",  18.165,   68.0], ["M9",  18.165,   75.0], ["M9",  18.165,   82.0],
  ["M9",  18.165,  118.0], ["M9",  18.165,  125.0], ["M9",  18.165,  132.0],
  ["M9",  18.165,  168.0], ["M9",  18.165,  175.0], ["M9",  18.165,  182.0],
  ["M9",  18.165,  218.0], ["M9",  18.165,  225.0], ["M9",  18.165,  232.0],
  ["M9",  18.165,  268.0], ["M9",  18.165,  275.0], ["M9",  18.165,  282.0],
  ["M9",  18.165,  318.0], ["M9",  18.165,  325.0], ["M9",  18.165,  332.0],
  ["M9",  18.165,  368.0], ["M9",  18.165,  375.0], ["M9",  18.165,  382.0],
  ["M9",  68.165,   18.0], ["M9",  68.165,   25.0], ["M9",  68.165,   32.0],
  ["M9",  68.165,   68.0], ["M9",  68.165,   75.0], ["M9",  68.165,   82.0],
  ["M9",  68.165,  118.0], ["M9",  68.165,  125.0], ["M9",  68.165,  132.0],
  ["M9",  68.165,  168.0], ["M9",  68.165,  175.0], ["M9",  68.165,  182.0],
  ["M9",  68.165,  218.0], ["M9",  68.165,  225.0], ["M9",  68.165,  232.0],
  ["M9",  68.165,  268.0], ["M9",  68.165,  275.0], ["M9",  68.165,  282.0],
  ["M9",  68.165,  318.0], ["M9",  68.165,  325.0], ["M9",  68.165,  332.0],
  ["M9",  68.165,  368.0], ["M9",  68.165,  375.0], ["M9",  68.165,  382.0],
  ["M9", 118.165,   18.0], ["M9", 118.165,   25.0], ["M9", 118.165,   32.0],
  ["M9", 118.165,   68.0], ["M9", 118.165,   75.0], ["M9", 118.165,   82.0],
  ["M9", 118.165,  118.0], ["M9", 118.165,  125.0], ["M9", 118.165,  132.0],
  ["M9", 118.165,  168.0], ["M9", 118.165,  175.0], ["M9", 118.165,  182.0],
  ["M9", 118.165,  218.0], ["M9", 118.165,  225.0], ["M9", 118.165,  232.0],
  ["M9", 118.165,  268.0], ["M9", 118.165,  275.0], ["M9", 118.165,  282.0],
  ["M9", 118.165,  318.0], ["M9", 118.165,  325.0], ["M9", 118.165,  332.0],
  ["M9", 118.165,  368.0], ["M9", 118.165,  375.0], ["M9", 118.165,  382.0],
  ["M9", 168.165,   18.0], ["M9", 168.165,   25.0], ["M9", 168.165,   32.0],
  ["M9", 168.165,   68.0], ["M9", 168.165,   75.0], ["M9", 168.165,   82.0],
  ["M9", 168.165,  118.0], ["M9", 168.165,  125.0], ["M9", 168.165,  132.0],
  ["M9", 168.165,  168.0], ["M9", 168.165,  175.0], ["M9", 168.165,  182.0],
  ["M9", 168.165,  218.0], ["M9", 168.165,  225.0], ["M9", 168.165,  232.0],
  ["M9", 168.165,  268.0], ["M9", 168.165,  275.0], ["M9", 168.165,  282.0],
  ["M9", 168.165,  318.0], ["M9", 168.165,  325.0], ["M9", 168.165,  332.0],
  ["M9", 168.165,  368.0], ["M9", 168.165,  375.0], ["M9", 168.165,  382.0],
  ["M9", 218.165,   18.0], ["M9", 218.165,   25.0], ["M9", 218.165,   32.0],
  ["M9", 218.165,   68.0], ["M9", 218.165,   75.0], ["M9", 218.165,   82.0],
  ["M9", 218.165,  118.0], ["M9", 218.165,  125.0], ["M9", 218.165,  132.0],
  ["M9", 218.165,  168.0], ["M9", 218.165,  175.0], ["M9", 218.165,  182.0],
  ["M9", 218.165,  218.0], ["M9", 218.165,  225.0], ["M9", 218.165,  232.0],
  ["M9", 218.165,  268.0], ["M9", 218.165,  275.0], ["M9", 218.165,  282.0],
  ["M9", 218.165,  318.0], ["M9", 218.165,  325.0], ["M9", 218.165,  332.0],
  ["M9", 218.165,  368.0], ["M9", 218.165,  375.0], ["M9", 218.165,  382.0],
  ["M9", 268.165,   18.0], ["M9", 268.165,   25.0], ["M9", 268.165,   32.0],
  ["M9", 268.165,   68.0], ["M9", 268.165,   75.0], ["M9", 268.165,   82.0],
  ["M9", 268.165,  118.0], ["M9", 268.165,  125.0], ["M9", 268.165,  132.0],
  ["M9", 268.165,  168.0], ["M9", 268.165,  175.0], ["M9", 268.165,  182.0],
  ["M9", 268.165,  218.0], ["M9", 268.165,  225.0], ["M9", 268.165,  232.0],
  ["M9", 268.165,  268.0], ["M9", 268.165,  275.0], ["M9", 268.165,  282.0],
  ["M9", 268.165,  318.0], ["M9", 268.165,  325.0], ["M9", 268.165,  332.0],
  ["M9", 268.165,  368.0], ["M9", 268.165,  375.0], ["M9", 268.165,  382.0],
  ["M9", 318.165,   18.0], ["M9", 318.165,   25.0], ["M9", 318.165,   32.0],
  ["M9", 318.165,   68.0], ["M9", 318.165,   75.0], ["M9", 318.165,   82.0],
  ["M9", 318.165,  118.0], ["M9", 318.165,  125.0], ["M9", 318.165,  132.0],
  ["M9", 318.165,  168.0], ["M9", 318.165,  175.0], ["M9", 318.165,  182.0],
  ["M9", 318.165,  218.0], ["M9", 318.165,  225.0], ["M9", 318.165,  232.0],
  ["M9", 318.165,  268.0], ["M9", 318.165,  275.0], ["M9", 318.165,  282.0],
  ["M9", 318.165,  318.0], ["M9", 318.165,  325.0], ["M9", 318.165,  332.0],
  ["M9", 318.165,  368.0], ["M9", 318.165,  375.0], ["M9", 318.165,  382.0],
  ["M9", 368.165,   18.0], ["M9", 368.165,   25.0], ["M9", 368.165,   32.0],
  ["M9", 368.165,   68.0], ["M9", 368.165,   75.0], ["M9", 368.165,   82.0],
  ["M9", 368.165,  118.0], ["M9", 368.165,  125.0], ["M9", 368.165,  132.0],
  ["M9", 368.165,  168.0], ["M9", 368.165,  175.0], ["M9", 368.165,  182.0],
  ["M9", 368.165,  218.0], ["M9", 368.165,  225.0], ["M9", 368.165,  232.0],
  ["M9", 368.165,  268.0], ["M9", 368.165,  275.0], ["M9", 368.165,  282.0],
  ["M9", 368.165,  318.0], ["M9", 368.165,  325.0], ["M9", 368.165,  332.0],
  ["M9", 368.165,  368.0], ["M9", 368.165,  375.0], ["M9", 368.165,  382.0],
]
sources.VSS = [
  ["M9",  27.540,   43.0], ["M9",  27.540,   50.0], ["M9",  27.540,   57.0],
  ["M9",  27.540,   93.0], ["M9",  27.540,  100.0], ["M9",  27.540,  107.0],
  ["M9",  27.540,  143.0], ["M9",  27.540,  150.0], ["M9",  27.540,  157.0],
  ["M9",  27.540,  193.0], ["M9",  27.540,  200.0], ["M9",  27.540,  207.0],
  ["M9",  27.540,  243.0], ["M9",  27.540,  250.0], ["M9",  27.540,  257.0],
  ["M9",  27.540,  293.0], ["M9",  27.540,  300.0], ["M9",  27.540,  307.0],
  ["M9",  27.540,  343.0], ["M9",  27.540,  350.0], ["M9",  27.540,  357.0],
  ["M9",  27.540,  393.0], ["M9",  27.540,  400.0], ["M9",  27.540,  407.0],
  ["M9",  77.540,   43.0], ["M9",  77.540,   50.0], ["M9",  77.540,   57.0],
  ["M9",  77.540,   93.0], ["M9",  77.540,  100.0], ["M9",  77.540,  107.0],
  ["M9",  77.540,  143.0], ["M9",  77.540,  150.0], ["M9",  77.540,  157.0],
  ["M9",  77.540,  193.0], ["M9",  77.540,  200.0], ["M9",  77.540,  207.0],
  ["M9",  77.540,  243.0], ["M9",  77.540,  250.0], ["M9",  77.540,  257.0],
  ["M9",  77.540,  293.0], ["M9",  77.540,  300.0], ["M9",  77.540,  307.0],
  ["M9",  77.540,  343.0], ["M9",  77.540,  350.0], ["M9",  77.540,  357.0],
  ["M9",  77.540,  393.0], ["M9",  77.540,  400.0], ["M9",  77.540,  407.0],
  ["M9", 127.540,   43.0], ["M9", 127.540,   50.0], ["M9", 127.540,   57.0],
  ["M9", 127.540,   93.0], ["M9", 127.540,  100.0], ["M9", 127.540,  107.0],
  ["M9", 127.540,  143.0], ["M9", 127.540,  150.0], ["M9", 127.540,  157.0],
  ["M9", 127.540,  193.0], ["M9", 127.540,  200.0], ["M9", 127.540,  207.0],
  ["M9", 127.540,  243.0], ["M9", 127.540,  250.0], ["M9", 127.540,  257.0],
  ["M9", 127.540,  293.0], ["M9", 127.540,  300.0], ["M9", 127.540,  307.0],
  ["M9", 127.540,  343.0], ["M9", 127.540,  350.0], ["M9", 127.540,  357.0],
  ["M9", 127.540,  393.0], ["M9", 127.540,  400.0], ["M9", 127.540,  407.0],
  ["M9", 177.540,   43.0], ["M9", 177.540,   50.0], ["M9", 177.540,   57.0],
  ["M9", 177.540,   93.0], ["M9", 177.540,  100.0], ["M9", 177.540,  107.0],
  ["M9", 177.540,  143.0], ["M9", 177.540,  150.0], ["M9", 177.540,  157.0],
  ["M9", 177.540,  193.0], ["M9", 177.540,  200.0], ["M9", 177.540,  207.0],
  ["M9", 177.540,  243.0], ["M9", 177.540,  250.0], ["M9", 177.540,  257.0],
  ["M9", 177.540,  293.0], ["M9", 177.540,  300.0], ["M9", 177.540,  307.0],
  ["M9", 177.540,  343.0], ["M9", 177.540,  350.0], ["M9", 177.540,  357.0],
  ["M9", 177.540,  393.0], ["M9", 177.540,  400.0], ["M9", 177.540,  407.0],
  ["M9", 227.540,   43.0], ["M9", 227.540,   50.0], ["M9", 227.540,   57.0],
  ["M9", 227.540,   93.0], ["M9", 227.540,  100.0], ["M9", 227.540,  107.0],
  ["M9", 227.540,  143.0], ["M9", 227.540,  150.0], ["M9", 227.540,  157.0],
  ["M9", 227.540,  193.0], ["M9", 227.540,  200.0], ["M9", 227.540,  207.0],
  ["M9", 227.540,  243.0], ["M9", 227.540,  250.0], ["M9", 227.540,  257.0],
  ["M9", 227.540,  293.0], ["M9", 227.540,  300.0], ["M9", 227.540,  307.0],
  ["M9", 227.540,  343.0], ["M9", 227.540,  350.0], ["M9", 227.540,  357.0],
  ["M9", 227.540,  393.0], ["M9", 227.540,  400.0], ["M9", 227.540,  407.0],
  ["M9", 277.540,   43.0], ["M9", 277.540,   50.0], ["M9", 277.540,   57.0],
  ["M9", 277.540,   93.0], ["M9", 277.540,  100.0], ["M9", 277.540,  107.0],
  ["M9", 277.540,  143.0], ["M9", 277.540,  150.0], ["M9", 277.540,  157.0],
  ["M9", 277.540,  193.0], ["M9", 277.540,  200.0], ["M9", 277.540,  207.0],
  ["M9", 277.540,  243.0], ["M9", 277.540,  250.0], ["M9", 277.540,  257.0],
  ["M9", 277.540,  293.0], ["M9", 277.540,  300.0], ["M9", 277.540,  307.0],
  ["M9", 277.540,  343.0], ["M9", 277.540,  350.0], ["M9", 277.540,  357.0],
  ["M9", 277.540,  393.0], ["M9", 277.540,  400.0], ["M9", 277.540,  407.0],
  ["M9", 327.540,   43.0], ["M9", 327.540,   50.0], ["M9", 327.540,   57.0],
  ["M9", 327.540,   93.0], ["M9", 327.540,  100.0], ["M9", 327.540,  107.0],
  ["M9", 327.540,  143.0], ["M9", 327.540,  150.0], ["M9", 327.540,  157.0],
  ["M9", 327.540,  193.0], ["M9", 327.540,  200.0], ["M9", 327.540,  207.0],
  ["M9", 327.540,  243.0], ["M9", 327.540,  250.0], ["M9", 327.540,  257.0],
  ["M9", 327.540,  293.0], ["M9", 327.540,  300.0], ["M9", 327.540,  307.0],
  ["M9", 327.540,  343.0], ["M9", 327.540,  350.0], ["M9", 327.540,  357.0],
  ["M9", 327.540,  393.0], ["M9", 327.540,  400.0], ["M9", 327.540,  407.0],
  ["M9", 377.540,   43.0], ["M9", 377.540,   50.0], ["M9", 377.540,   57.0],
  ["M9", 377.540,   93.0], ["M9", 377.540,  100.0], ["M9", 377.540,  107.0],
  ["M9", 377.540,  143.0], ["M9", 377.540,  150.0], ["M9", 377.540,  157.0],
  ["M9", 377.540,  193.0], ["M9", 377.540,  200.0], ["M9", 377.540,  207.0],
  ["M9", 377.540,  243.0], ["M9", 377.540,  250.0], ["M9", 377.540,  257.0],
  ["M9", 377.540,  293.0], ["M9", 377.540,  300.0], ["M9", 377.540,  307.0],
  ["M9", 377.540,  343.0], ["M9", 377.540,  350.0], ["M9", 377.540,  357.0],
  ["M9", 377.540,  393.0], ["M9", 377.540,  400.0], ["M9", 377.540,  407.0],
]

# ------------------------------------------------------------------
# xbar_port.toml
# Port partition sign-off configuration
# ------------------------------------------------------------------

include = "signoff/xbar_port.limits.toml"
design  = "designs/xbar_port.json"

[files]
synth = "build/syn/xbar_port/synth.v"
def   = "build/pd/xbar_port/final.def"
gds   = "build/pd/xbar_port/final.gds"

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# The kit's model has other ports than its LEF and Liberty.
[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/xbar_port.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/xbar_port.shift.sdc"]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

# Delays outside the partition.  The flits leave the crossbar 714 ps and
# the allocator's pins 664 ps, except the crossbar outputs and the
# spine's row stage, whose registers stand beside the edge (600 ps);
# crossings of the partition get 514 ps, the link edge takes the tile
# budget plus 50 ps for the top, and the raw resets reach the pins
# 588.9 ps into the period.
[[timing.port]]
name      = "link*"
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = "row_outer_*"
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name     = "xb_out_*"
input_ns = [0.0, 0.6]

[[timing.port]]
name      = "xb_flit*"
output_ns = [0.0, 0.714]

[[timing.port]]
name      = "xb_*"
input_ns  = [0.0, 0.664]
output_ns = [0.0, 0.664]

[[timing.port]]
name     = "row_inner_in_*"
input_ns = [0.0, 0.6]

[[timing.port]]
name      = "row_inner_out_*"
output_ns = [0.0, 0.514]

[[timing.port]]
name     = "*_rst_n"
input_ns = [0.0, 0.5889]

[[timing.port]]
name     = "port_id*"
input_ns = [0.0, 0.01]

[[timing.port]]
name      = "ring_*"
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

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
reason = "asynchronous tile inputs, each into its own two-flop reset synchronizer"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_ring_node.request", "u_ring_node.acknowledge", "u_ring_node.refusal", "u_core_reset.rst_n", "u_ring_reset.rst_n"]
gated_by = ["u_core_reset.rst_n", "u_ring_reset.rst_n"]
reason   = "ring node handshake flags and each domain's reset, seen from the other domain"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.request_write", "u_ring_node.request_register", "u_ring_node.request_control",
          "u_ring_node.response_status", "u_ring_node.response_data"]
reason = "request fields held while the request is high, response while the acknowledge is high"

[[crossing]]
scheme = "static"
from   = ["port_id"]
reason = "port number strap, tied per instance at the top"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement"

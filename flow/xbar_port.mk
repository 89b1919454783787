# ------------------------------------------------------------------
# xbar_port.mk
# Port partition layout settings by stage
# ------------------------------------------------------------------

export DESIGN_NAME          = xbar_port
export NUM_CORES            = 4

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

export FLOORPLAN_TCL        = flow/floorplan_port.tcl
export CORE_UTILIZATION     = 53
export CORE_ASPECT_RATIO    = 0.63
export CORE_MARGIN          = 0.54
# Outline fixed at the RTL freeze (plan, section 4.1)
export DIE_WIDTH            = 144.720
export DIE_HEIGHT           = 92.880
export TAPCELL_DISTANCE     = 25
export MACRO_PLACE_HALO     = 1.0 1.0
export MACRO_ROWS_HALO_X    = 1.0
export MACRO_ROWS_HALO_Y    = 1.0
export MACRO_CHANNEL        = 20.0
export MACRO_SPINE_SHARE    = 0.58
export IO_PLACER_H          = M4
export IO_PLACER_V          = M5
export PIN_MIN_TRACKS       = 2
export EDGE_REGISTER_BAND   = 6.0

# Scan flops replace the plain ones after the floorplan, so the die
# is sized for their area.
export SCAN_FLOP_MAP        = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

export PDN_TCL              = flow/pdn_port.tcl
export PDN_GRID_TCL         = flow/pdn_port_grid.tcl
export PDN_RAIL_WIDTH       = 0.018
export PDN_M5_WIDTH         = 0.12
export PDN_M5_PITCH         = 5.4
# At 5.4 um the gated clocks' root buffers, each drawing about 60 uA,
# shared rail segments long enough to drop 1.17% against the 0.8% share.
# Routing therefore starts from straps every 2.7 um.
export ROUTE_GRID_TCL       = flow/pdn_port_route.tcl
export PDN_M5_ROUTE_PITCH   = 2.7
export PDN_M6_WIDTH         = 0.288
export PDN_M6_PITCH         = 5.4
export PDN_SRAM_M5_PITCH    = 1.08
# Core straps run up to the register files' upper and lower edges, so
# that the rails just outside them keep their vias up.
export PDN_SRAM_HALO        = 1.0 0.0
export POWER_PIN_LAYER      = M6
export PDN_PIN_SEGMENT      = 18.0

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

export SCAN_ENABLE          = scan_en
export SCAN_IN              = scan_in
export SCAN_OUT             = scan_out
export SYNC_FIRST_STAGE     = *.first$$*
export SCAN_OFFSET_FLOPS    =
export SCAN_BITS            = 0 1 2 3

# Chains 0 to 2 take the core_clk flops in strips of equal count from
# the spine edge, and chain 3 the ring node beside the ring pins.  Each
# spot is the share of the die width from the spine edge where that
# chain's pins sit.
export SCAN_PIN_SPOTS       = 0.17 0.50 0.83 0.07

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

export PLACE_DENSITY        = 0.62
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M6
export ROUTING_ADJUSTMENT   = 0.25
export MAX_FANOUT           = 24

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# SLVT buffers up to x24 keep the tree near 180 ps.  The port_id paths
# into the ring node start at the mean clock arrival and end on a
# bound of one period, so every picosecond of the tree counts there.
export CTS_TCL              = flow/cts_port.tcl
export CTS_ROOT_BUFFER      = BUFx24_ASAP7_75t_SL
export CTS_BUFFERS          = BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL \
                              BUFx24_ASAP7_75t_SL
export CTS_MAX_SKEW         = 20
export CTS_CLUSTER_SIZE     = 20

# ------------------------------------------------------------------
# Repair and routing
# ------------------------------------------------------------------

# Hold keeps 10 ps at the pins, which the top reads from the views.
export SETUP_MARGIN         = 10
export HOLD_MARGIN          = 10
# The partition routes at the tile's own 0.05.  Built on the partition
# routed at 0.25, the tile overflowed 108 gcell edges and its router
# still swung between 129 and 222 markers after 25 minutes (run 13).
export GLOBAL_ROUTE_ADJUSTMENT = 0.05
export GLOBAL_ROUTE_REPAIR  = 1
export ROUTE_THREADS        = 8
export ROUTE_TIME_LIMIT     = 2400
export ECO_ROUNDS           = 3
export ECO_SETUP_MARGIN     = 0
export ECO_HOLD_MARGIN      = 5
# The routed repair judges slew on quickly extracted wires, so it repairs
# to 256 ps, 20% under the cells' limit.
export ECO_MAX_SLEW         = 256
# The scan enable's tree is timed free of its case analysis; an INVx1 on
# it drove 12 pins at 0.42 ns where the held net showed 50 ps.
export ECO_FREE_PORTS       = $(SCAN_ENABLE)
export ECO_SLEW_ROUNDS      = 0

# ------------------------------------------------------------------
# bannock_xbar.mk
# Tile top layout settings by stage
# ------------------------------------------------------------------

export DESIGN_NAME          = bannock_xbar
export NUM_CORES            = 4

# Placed views of the partition
PARTITION_VIEWS             = $(BUILD)/pd/xbar_port/views
export BLOCK_LEFS           = $(PARTITION_VIEWS)/xbar_port.lef
export BLOCK_LIBS           = $(PARTITION_VIEWS)/xbar_port_$(CORNER).lib

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# The partitions are sized at 53%; the outline follows from them.
export FLOORPLAN_TCL        = flow/floorplan_tile.tcl
export CORE_UTILIZATION     = 53
export PARTITION_CHANNEL    = 10.8
export TILE_MARGIN          = 4.32
export CORE_MARGIN          = 0.54
export SPINE_LAYERS         = M3 M5 M7
export SPINE_TRACK_USE      = 0.4
export SPINE_UTILIZATION    = 0.53
export TAPCELL_DISTANCE     = 25
export MACRO_PLACE_HALO     = 1.08 1.08
export MACRO_ROWS_HALO_X    = 1.08
export MACRO_ROWS_HALO_Y    = 1.08
export CROSSBAR_FILL        = 0.5
export ALLOCATOR_FILL       = 0.4
export ROW_STAGE_FILL       = 0.5
# Soft blockage at each channel mouth, in um into the channel and into
# the spine.  Reaching only past the crossbar band (6.48) moved the
# peak to the allocator's top corner and left 4 edges short.
export CHANNEL_MOUTH        = 10.8 16.2
export IO_PLACER_H          = M4
export IO_PLACER_V          = M5
export SCAN_FLOP_MAP        = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

# M8 and M9 carry the mesh at the widest strap and closest spacing that
# the rules allow, and the M7 straps reach the partitions' M6 pins (plan,
# section 6).
export PDN_TCL              = flow/pdn_tile.tcl
export PDN_RAIL_WIDTH       = 0.018
export PDN_M5_WIDTH         = 0.12
export PDN_M5_PITCH         = 5.4
export PDN_M6_WIDTH         = 0.288
export PDN_M6_PITCH         = 5.4
export PDN_M7_WIDTH         = 0.544
export PDN_M7_PITCH         = 10.8
export PDN_M8_WIDTH         = 2.0
export PDN_M8_SPACING       = 1.125
export PDN_M8_PITCH         = 6.25
export PDN_M9_WIDTH         = 2.0
export PDN_M9_SPACING       = 1.125
export PDN_M9_PITCH         = 6.25
export PDN_M67_CUT_PITCH    = 0.34 0.08
export PDN_M89_CUT_PITCH    = 0.114

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

export SCAN_ENABLE          = scan_en
export SCAN_IN              = scan_in
export SCAN_OUT             = scan_out
export SYNC_FIRST_STAGE     = *.first$$*
export SCAN_BITS            = 32 33 34 35

# Crossbar output registers are clocked late by plan, so no chain starts
# or ends on one.
export SCAN_OFFSET_FLOPS    = *u_crossbar.g_output*flit_held*

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

export PLACE_DENSITY        = 0.55
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7
export ROUTING_ADJUSTMENT   = 0.25
export MAX_FANOUT           = 24

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# Views of every corner for the stages that time two
export BLOCK_LIBS_WC        = $(PARTITION_VIEWS)/xbar_port_WC.lib
export BLOCK_LIBS_BC        = $(PARTITION_VIEWS)/xbar_port_BC.lib
export BLOCK_LIBS_TC        = $(PARTITION_VIEWS)/xbar_port_TC.lib
BLOCK_GDS                   = $(BUILD)/pd/xbar_port/final.gds

export CTS_TCL              = flow/cts_tile.tcl
export TRUNK_BUFFER         = BUFx12_ASAP7_75t_SL
export TAP_BUFFER           = BUFx16f_ASAP7_75t_SL
export TRUNK_ROOT_DROP      = 6.0
export CTS_BUFFERS          = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export CTS_MAX_SKEW         = 20
export CTS_CLUSTER_SIZE     = 20
export CTS_TAP_NDR          = full
# Stages ahead of each crossbar output's data gate, each partition's
# clock pin and each spine scan chain end (useful skew, see the tree
# script).  The stage next to each crossbar gate is the SLVT cell, 16 ps
# where the others take 23 ps.  The last stage ahead of a partition's
# clock pin drives the partition's root buffer, 11.8 fF with its wire: a
# BUFx2 took 61 ps there, against 23 ps into a register, and left a 95 ps
# edge at the root.
export CROSSBAR_GATE_PATTERN       = u_spine.u_crossbar.g_output*.u_data_gate.u_cell
export CROSSBAR_CLOCK_BUFFERS      = 7
export CROSSBAR_CLOCK_BUFFER       = BUFx2_ASAP7_75t_R
export CROSSBAR_CLOCK_LAST_BUFFER  = BUFx2_ASAP7_75t_SL
export PARTITION_CLOCK_BUFFERS     = 3
export PARTITION_CLOCK_LAST_BUFFER = BUFx3_ASAP7_75t_R
export SCAN_END_CLOCK_BUFFERS      = 2

# The core_clk scan chains' first and last flops are the spine's port
# registers, clocked two stages after the spine's other registers.
export SCAN_END_LATE_CLOCK     = core_clk

# ------------------------------------------------------------------
# Repair and routing
# ------------------------------------------------------------------

export SETUP_MARGIN         = 100
# Setup repair at placement and behind the tree takes out no buffers and
# makes no cell smaller: on the placement estimate it removed 3,267 of
# the long wires' buffers and sized 12,039 cells down, and global routing
# then read -234 ps on BUFx2 chains at 150 to 275 ps of slew (runs/11).
# At placement it removed 2,467 buffers of the electrical repair, and the
# cells it moved beside the spine's edge overflowed global routing
# (runs/13, section 5).
export REPAIR_SETUP_ARGS    = -skip_buffer_removal -skip_size_down
export HOLD_MARGIN          = 5
# Placement repair works to the plain limits.  Slew and capacitance
# margins and a wire length limit each crowded the spine and lost 70 to
# 180 ps at global routing (plan, section 5.3), so none is set.  Every
# spine-edge partition output gets a buffer of its own beside the pin,
# so that the top's wire counts outside the partition's budget.  The row
# bus outputs run to the spine's row stage too: unbuffered, the
# partition's port buffer drove 15.8 to 18.5 fF of the top's wire in 98
# to 111 ps, and 9 pins missed their inside share (run 14).
export PARTITION_PIN_BUFFER  = BUFx4f_ASAP7_75t_R
export PARTITION_PIN_PATTERN = xb_* row_inner_out_*
# The partition times its outputs with 4.0 fF on each.  On the routed
# tile of 047a9a8 the pin's net took about 0.35 fF a micron of distance
# to its buffer (2.8 fF at a mean 8.6 um in u_port0, 5.4 fF at 16.1 um in
# u_port2), so a buffer within 10 um keeps the net and the buffer's input
# under that load.
export PARTITION_PIN_REACH   = 10
# With the 144.72 um partition, 0.15 leaves 3 gcell edges short at the
# middle channel's mouths.  At 0.10 the layout of the RTL repairs
# overflowed 280 edges there and the router left 567 markers; at 0.05
# 31 edges remain, and the detailed route ends clean (run 13).
export GLOBAL_ROUTE_ADJUSTMENT = 0.05
export GLOBAL_ROUTE_REPAIR  = 0
export ROUTE_THREADS        = 8
export ROUTE_TIME_LIMIT     = 3600
export ECO_ROUNDS           = 3
# The first round's thousands of repeaters mostly fail to route through
# the crowded spine and are taken back, which left one round of sizing
# for the crossbar's far inputs (-35.8 ps on BUFx2 drivers of 20 to 28 fF
# at 100 to 180 ps of slew, run 13).  Rounds of few cells follow.
export ECO_MORE_ROUNDS      = 1
export ECO_SETUP_MARGIN     = 0
# The sign-off read hold 6 ps worse than the rounds on scan paths inside
# the allocator (run 10, T4), so the rounds keep 10 ps in hand.
export ECO_HOLD_MARGIN      = 10
# Spine nets of 120 to 140 um over the slew limit after the rounds are
# mended one by one (plan, section 5.3).  The target lies 30 ps under
# the cells' 320 ps limit.
export ECO_SLEW_ROUNDS      = 2
export ECO_SLEW_TARGET      = 290
export ECO_SLEW_STRONG_DRIVE = 6
export ECO_SLEW_FREE_PORTS  = $(SCAN_ENABLE)

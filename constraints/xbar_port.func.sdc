# ------------------------------------------------------------------
# xbar_port.func.sdc
# Port partition constraints, functional mode (ps, fF)
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

set core_period 888.9
set ring_period 4000.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# ------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The register file has a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Functional mode: scan shift is off, and the clock gates follow their
# functional enables.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Link-edge outputs reach the tile's own pins over a few microns, so
# they carry the tile's output load.
set_load 10.0 [get_ports {link_rx_credit_* link_tx_valid link_tx_flit* link_ready row_outer_out_*}]

# ------------------------------------------------------------------
# core_clk ports
# ------------------------------------------------------------------

# The partition keeps T - 25 - delay of each path.  Pin registers get
# 150 at the flit outputs and 200 at the allocator's pins (clock to Q or
# setup and a port buffer), crossings of the partition 350, and the link
# edge what the tile's 400 and 450 leave after 50 for the top.  Every path inside is the same in R0 and MY, so one budget
# holds in all eight instances.  Minimum delays are 0: hold at each pin
# closes inside the partition alone.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Link edge
set link_inputs  [get_ports {link_rx_valid link_rx_flit* link_tx_credit_valid link_tx_credit_lane* link_peer_ready}]
set link_outputs [get_ports {link_rx_credit_valid link_rx_credit_lane* link_tx_valid link_tx_flit* link_ready}]
set_input_delay  {*}$core -max 450 $link_inputs
set_input_delay  {*}$core -min   0 $link_inputs
set_output_delay {*}$core -max 450 $link_outputs
set_output_delay {*}$core -min   0 $link_outputs

# Row bus, link edge
set row_outer_inputs  [get_ports {row_outer_in_valid row_outer_in_data*}]
set row_outer_outputs [get_ports {row_outer_out_valid row_outer_out_data*}]
set_input_delay  {*}$core -max 500 $row_outer_inputs
set_input_delay  {*}$core -min   0 $row_outer_inputs
set_output_delay {*}$core -max 500 $row_outer_outputs
set_output_delay {*}$core -min   0 $row_outer_outputs

# Spine edge.  The allocator and the credit registers at the spine
# centre are up to 190 um away with no logic on the way, and keep 664 ps
# outside.  The flits run up to 300 um into the crossbar's 8:1
# multiplexer and keep 714 ps.
set allocator_inputs  [get_ports {xb_grant_valid xb_grant_lane*}]
set allocator_outputs [get_ports {xb_ann_valid xb_ann_lane* xb_ann_egress* xb_ann_type* xb_credit_valid xb_credit_lane* xb_link_up}]
set flit_outputs      [get_ports {xb_flit_valid xb_flit*}]
set_input_delay  {*}$core -max 664 $allocator_inputs
set_input_delay  {*}$core -min   0 $allocator_inputs

# The crossbar output register and the spine's row stage stand beside
# this edge, so xb_out and row_inner_in keep 600 ps outside and the
# clock gates behind them get the rest.
set crossbar_inputs [get_ports {xb_out_valid xb_out_flit* row_inner_in_valid row_inner_in_data*}]
set_input_delay  {*}$core -max 600 $crossbar_inputs
set_input_delay  {*}$core -min   0 $crossbar_inputs
set_output_delay {*}$core -max 664 $allocator_outputs
set_output_delay {*}$core -min   0 $allocator_outputs
set_output_delay {*}$core -max 714 $flit_outputs
set_output_delay {*}$core -min   0 $flit_outputs

# Row bus, spine edge
set row_inner_outputs [get_ports {row_inner_out_valid row_inner_out_data*}]
set_output_delay {*}$core -max 514 $row_inner_outputs
set_output_delay {*}$core -min   0 $row_inner_outputs

# Port number strap.  The top ties it to constants next to the pins, so
# it never switches; 10 ps outside keeps it timed.
set_input_delay {*}$core -max 10 [get_ports port_id*]
set_input_delay {*}$core -min   0 [get_ports port_id*]

# Scan chain ends carry no data in this mode, but they stay timed so
# that no chain end goes unbounded.  The tile keeps 100 ps outside its
# own scan pins and up to 344 ps for the run between a partition and
# the tile edge, which leaves 444 ps outside each pin here.  Chains 0
# to 2 are core_clk chains, and chain 3 is timed with the ring ports.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay  {*}$core -max 444 $core_scan_inputs
set_input_delay  {*}$core -min   0 $core_scan_inputs
set_output_delay {*}$core -max 444 $core_scan_outputs
set_output_delay {*}$core -min   0 $core_scan_outputs

# ------------------------------------------------------------------
# ring_clk ports
# ------------------------------------------------------------------

# Each ring hop runs from a node register in one partition to the next,
# so each side takes half of the 4 ns period.
set ring [at_mean_arrival ring_clk]
set_input_delay  {*}$ring -max 2000 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay  {*}$ring -min    0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring -max 2000 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring -min    0 [get_ports {ring_out_valid ring_out_data*}]

# Chain 3 holds the ring node's flops, so its ends are timed on
# ring_clk, with the same 444 ps outside as the core_clk chains.
set ring_scan_inputs  [get_ports {scan_in[3]}]
set ring_scan_outputs [get_ports {scan_out[3]}]
set_input_delay  {*}$ring -max 444 $ring_scan_inputs
set_input_delay  {*}$ring -min   0 $ring_scan_inputs
set_output_delay {*}$ring -max 444 $ring_scan_outputs
set_output_delay {*}$ring -min   0 $ring_scan_outputs

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

# The ring node holds each request in ring_clk flops while its request
# flag crosses a synchronizer, and each response in core_clk flops while
# the acknowledge crosses back.  A bound of one core period keeps the held
# bits ahead of the two-flop flag on either side.
set_max_delay $core_period -comment "ring request fields held while the request flag crosses" -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Same bound for the acknowledge side, core to ring
set_max_delay $core_period -comment "core response fields held while the acknowledge crosses" -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]

# The two clocks have no phase relation, so hold between them is void.
set_false_path -hold -comment "asynchronous clocks have no hold relation" -from [get_clocks ring_clk] -to [get_clocks core_clk]
# No hold relation in the other direction either
set_false_path -hold -comment "asynchronous clocks have no hold relation" -from [get_clocks core_clk] -to [get_clocks ring_clk]

# ------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------

# The raw resets reach only the first stages of the reset synchronizers
# in both domains.  One core period bounds the skew between the copies.
set_max_delay $core_period -comment "raw reset into the reset synchronizers, one period of skew" -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]

# The top takes 588.9 ps of that period to bring the raw resets to these
# pins, and the partition keeps the rest.  The delays count from the
# clock's source, because the bound ignores clock latency.
set_input_delay -clock core_clk -max 588.9 [get_ports core_rst_n]
set_input_delay -clock core_clk -min   0   [get_ports core_rst_n]
set_input_delay -clock ring_clk -max 588.9 [get_ports ring_rst_n]
set_input_delay -clock ring_clk -min   0   [get_ports ring_rst_n]

# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -comment "asynchronous reset has no hold relation" -from [get_ports {core_rst_n ring_rst_n}]

# ------------------------------------------------------------------
# bannock_xbar.func.sdc
# Tile constraints, functional mode (ps, fF)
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
set_load 10.0 [all_outputs]

# ------------------------------------------------------------------
# core_clk ports
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Links, west edge (ports 0-3) and east edge (ports 4-7)
set link_inputs  [get_ports {link?_rx_valid link?_rx_flit* link?_tx_credit_valid link?_tx_credit_lane* link?_peer_ready}]
set link_outputs [get_ports {link?_rx_credit_valid link?_rx_credit_lane* link?_tx_valid link?_tx_flit* link?_ready}]
set_input_delay  {*}$core -max 400 $link_inputs
set_input_delay  {*}$core -min   0 $link_inputs
set_output_delay {*}$core -max 400 $link_outputs
set_output_delay {*}$core -min   0 $link_outputs

# Row bus, west and east edges
set row_inputs  [get_ports {row_eb_in_valid row_eb_in_data* row_wb_in_valid row_wb_in_data*}]
set row_outputs [get_ports {row_eb_out_valid row_eb_out_data* row_wb_out_valid row_wb_out_data*}]
set_input_delay  {*}$core -max 450 $row_inputs
set_input_delay  {*}$core -min   0 $row_inputs
set_output_delay {*}$core -max 450 $row_outputs
set_output_delay {*}$core -min   0 $row_outputs

# Scan chain ends carry no data in this mode, but they stay timed so
# that no chain end goes unbounded.  Only a pad flop beside the tile
# sees them, so 100 ps outside the pins is enough, and the rest of the
# cycle covers the run from a partition's chain end to the tile edge.
# Each partition's chain 3 and the spine's chain 35 hold ring_clk flops
# and are timed with the ring ports.
set ring_chains {3 7 11 15 19 23 27 31 35}
set core_scan_inputs  {}
set core_scan_outputs {}
set ring_scan_inputs  {}
set ring_scan_outputs {}
for {set chain 0} {$chain < 36} {incr chain} {
  set domain [expr {$chain in $ring_chains ? "ring" : "core"}]
  lappend ${domain}_scan_inputs  "scan_in\[$chain\]"
  lappend ${domain}_scan_outputs "scan_out\[$chain\]"
}
set_input_delay  {*}$core -max 100 [get_ports $core_scan_inputs]
set_input_delay  {*}$core -min   0 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max 100 [get_ports $core_scan_outputs]
set_output_delay {*}$core -min   0 [get_ports $core_scan_outputs]

# ------------------------------------------------------------------
# ring_clk ports
# ------------------------------------------------------------------

# A ring hop between tiles runs from the last node register of one tile
# to the ring stop register of the next, so each tile takes half of the
# 4 ns period.
set ring [at_mean_arrival ring_clk]
set_input_delay  {*}$ring -max 2000 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay  {*}$ring -min    0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring -max 2000 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring -min    0 [get_ports {ring_out_valid ring_out_data*}]

# The ring_clk chains' ends keep the same 100 ps outside.
set_input_delay  {*}$ring -max 100 [get_ports $ring_scan_inputs]
set_input_delay  {*}$ring -min   0 [get_ports $ring_scan_inputs]
set_output_delay {*}$ring -max 100 [get_ports $ring_scan_outputs]
set_output_delay {*}$ring -min   0 [get_ports $ring_scan_outputs]

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

# The sending side holds each value while its flag crosses a two-flop
# synchronizer.  A bound of one core period keeps the held bits ahead of
# the flag.  At this level only core_clk to ring_clk paths cross, since
# the ring nodes' crossings into core_clk lie inside the partitions.
set_max_delay $core_period -comment "core response fields held while the acknowledge crosses" -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]

# The two clocks have no phase relation, so hold between them is void.
set_false_path -hold -comment "asynchronous clocks have no hold relation" -from [get_clocks core_clk] -to [get_clocks ring_clk]

# ------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------

# The raw resets reach only the first stages of the reset synchronizers
# in the spine and in every partition.  One core period bounds the skew
# between the copies.
set_max_delay $core_period -comment "raw reset into the reset synchronizers, one period of skew" -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]

# The partitions' timing views end the reset paths at their pins.  The
# top takes 588.9 ps of the period up to those pins and each partition
# the rest, so that every synchronizer sees the raw reset within one
# period.
set_max_delay 588.9 -comment "raw reset to the partitions' reset pins, the top's share of one period" -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}] -to [get_pins {u_port*/core_rst_n u_port*/ring_rst_n}]

# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -comment "asynchronous reset has no hold relation" -from [get_ports {core_rst_n ring_rst_n}]

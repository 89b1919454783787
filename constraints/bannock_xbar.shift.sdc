# ------------------------------------------------------------------
# bannock_xbar.shift.sdc
# Tile constraints, scan shift mode (ps, fF)
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

# The tester shifts both domains at 100 MHz.
set core_period 10000.0
set ring_period 10000.0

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

# Shift mode: every flop takes its scan input, and every clock gate is
# held open through its test enable.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# ------------------------------------------------------------------
# core_clk ports
# ------------------------------------------------------------------

# Data ports keep their functional budgets, which a 10 ns period meets
# with room to spare.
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

# Scan chains: the tester takes half the shift period on each side of
# the pins.  Each partition's chain 3 and the spine's chain 35 hold
# ring_clk flops and are timed with the ring ports.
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
set_input_delay  {*}$core -max 5000 [get_ports $core_scan_inputs]
set_input_delay  {*}$core -min    0 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max 5000 [get_ports $core_scan_outputs]
set_output_delay {*}$core -min    0 [get_ports $core_scan_outputs]

# ------------------------------------------------------------------
# ring_clk ports
# ------------------------------------------------------------------

set ring [at_mean_arrival ring_clk]
set_input_delay  {*}$ring -max 2000 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay  {*}$ring -min    0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring -max 2000 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring -min    0 [get_ports {ring_out_valid ring_out_data*}]

# The ring_clk chains shift on ring_clk.
set_input_delay  {*}$ring -max 5000 [get_ports $ring_scan_inputs]
set_input_delay  {*}$ring -min    0 [get_ports $ring_scan_inputs]
set_output_delay {*}$ring -max 5000 [get_ports $ring_scan_outputs]
set_output_delay {*}$ring -min    0 [get_ports $ring_scan_outputs]

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

# Shift moves no data between the domains, and the chains stay within
# one domain each.  A bound of one shift period keeps the crossing paths
# timed without tying the two clock trees together.  At this level only
# core_clk to ring_clk paths cross, since the ring nodes' crossings into
# core_clk lie inside the partitions.
set_max_delay $core_period -comment "core response fields held while the acknowledge crosses" -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]

# The two clocks have no phase relation, so hold between them is void.
set_false_path -hold -comment "asynchronous clocks have no hold relation" -from [get_clocks core_clk] -to [get_clocks ring_clk]

# ------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------

# The raw resets reach only the first stages of the reset synchronizers,
# held inactive while the chains shift.  One shift period bounds them.
set_max_delay $core_period -comment "raw reset into the reset synchronizers, one period of skew" -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]

# The partitions' timing views end the reset paths at their pins.  The
# top takes 588.9 ps of the period up to those pins and each partition
# the rest, so that every synchronizer sees the raw reset within one
# period.
set_max_delay 588.9 -comment "raw reset to the partitions' reset pins, the top's share of one period" -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}] -to [get_pins {u_port*/core_rst_n u_port*/ring_rst_n}]

# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -comment "asynchronous reset has no hold relation" -from [get_ports {core_rst_n ring_rst_n}]

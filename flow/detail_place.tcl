# ------------------------------------------------------------------
# detail_place.tcl
# Repair, legalize and report the placed design
# ------------------------------------------------------------------

source flow/open.tcl

set reports $::env(REPORTS_DIR)

# Electrical repair, which also builds the scan enable's buffer tree
set_max_fanout $::env(MAX_FANOUT) [current_design]
estimate_parasitics -placement
repair_design
detailed_placement

# Setup repair on placement parasitics, with the level's own limits on
# what the repair may do (REPAIR_SETUP_ARGS, as in the repair stage)
set setup_args [expr {[info exists ::env(REPAIR_SETUP_ARGS)] ? $::env(REPAIR_SETUP_ARGS) : ""}]
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -skip_pin_swap {*}$setup_args
detailed_placement
optimize_mirroring
check_placement
check_macros
check_supplies 1
check_endpoints

save_stage 6_detail_place

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/6_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/6_hold.rpt
report_tns -digits 1 > $reports/6_summary.rpt
report_wns -digits 1 >> $reports/6_summary.rpt
report_worst_slack -max -digits 1 >> $reports/6_summary.rpt
report_design_area >> $reports/6_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/6_summary.rpt

# Congestion estimate from a trial global route, not kept
global_route -allow_congestion -congestion_report_file $reports/6_congestion.rpt
puts [exec cat $reports/6_summary.rpt]

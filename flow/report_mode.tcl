# ------------------------------------------------------------------
# report_mode.tcl
# Placed timing of one mode
# ------------------------------------------------------------------

source flow/open.tcl

set reports $::env(REPORTS_DIR)
set mode    $::env(MODE)

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/6_${mode}_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/6_${mode}_hold.rpt
report_tns -digits 1 > $reports/6_${mode}.rpt
report_wns -digits 1 >> $reports/6_${mode}.rpt
report_worst_slack -max -digits 1 >> $reports/6_${mode}.rpt
report_worst_slack -min -digits 1 >> $reports/6_${mode}.rpt
puts [exec cat $reports/6_${mode}.rpt]

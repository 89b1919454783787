# ------------------------------------------------------------------
# summary.tcl
# Slack per corner and paths of a stage
# ------------------------------------------------------------------

# Setup and hold of every corner, the worst paths and the limits go to
# REPORTS_DIR/<stage>_*.rpt, and the summary to the log too.
proc stage_summary {stage} {
  set reports $::env(REPORTS_DIR)
  set file [open $reports/${stage}_summary.rpt w]
  set names [expr {[llength $::corners] > 1 ? $::corners : "default"}]
  foreach name $names {
    puts $file [format "%-4s setup wns %8.1f tns %10.1f   hold wns %8.1f tns %10.1f" $name \
      [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
      [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
  }
  close $file
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -digits 1 > $reports/${stage}_hold.rpt
  report_design_area >> $reports/${stage}_summary.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/${stage}_summary.rpt
  puts [exec cat $reports/${stage}_summary.rpt]
}

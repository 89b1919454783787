# ------------------------------------------------------------------
# flat_report.tcl
# Worst flat slack of one mode and corner
# ------------------------------------------------------------------

source checks/flat_timing.tcl

set mode   $::env(MODE)
set corner $::env(CORNER)
set report $::env(REPORT_DIR)/${mode}_${corner}

report_checks -path_delay max -group_path_count 5 -digits 1 > ${report}_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > ${report}_hold.rpt

# The slow corner judges setup and hold, the fast corner hold alone.
set checks {min hold}
if {$corner eq "WC"} {
  set checks {max setup min hold}
}
foreach {side name} $checks {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  puts [format "flat %-5s %-2s %-5s worst %8.1f ps  total %10.1f ps" $mode $corner $name $worst $total]
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$path ne ""} {
    puts "flat $mode $corner $name path from [get_full_name [get_property $path startpoint]]\
 to [get_full_name [get_property $path endpoint]]"
  }
}

# Placed timing report for one mode

source flow/common.tcl
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
open_stage 3_3_place $mode
estimate_parasitics -placement

# Worst setup and hold
set report $report_dir/place_$mode.txt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report

# Start and end of the ten worst setup paths
set out [open $report a]
puts $out "\nTen worst setup paths (slack, start, end)"
set count 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  puts $out [format "%8.1f  %s  ->  %s" [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  if {[incr count] == 10} {
    break
  }
}
puts $out ""
close $out

# Worst endpoints of each group, the worst paths in full, and electrical limits
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {fanout} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "Wrote $report"

# Writes the setup and hold reports of a stage at the slow corner, the worst
# paths of every clock, and prints a summary by clock.
proc write_timing_reports {stage} {
  set file [file join $::report_dir $stage.timing.rpt]
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $file
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file

  set lines {}
  foreach delay {max min} check {setup hold} {
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] {
      set clock [get_property $path endpoint_clock]
      set clock_name [expr {$clock == "" ? "unclocked" : [get_name $clock]}]
      lappend lines [format "%-6s %-10s worst %8.3f ns  to %s" $check $clock_name \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
  lappend lines [format "setup  design     WNS %8.3f ns  TNS %10.3f ns" \
    [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::total_negative_slack_cmd max]}]]
  lappend lines [format "hold   design     WNS %8.3f ns  TNS %10.3f ns" \
    [expr {1e9 * [sta::worst_slack_cmd min]}] [expr {1e9 * [sta::total_negative_slack_cmd min]}]]

  set channel [open [file join $::report_dir $stage.summary.rpt] w]
  foreach line $lines {
    puts $channel $line
    puts "layout: $line"
  }
  close $channel
}

# Prints worst slack, total negative slack and the number of failing
# endpoints for setup and hold, below a margin for hold, and appends them to
# the stage's summary.
proc write_violation_counts {name label {hold_margin 0.0}} {
  set lines {}
  foreach delay {max min} check {setup hold} margin [list 0.0 $hold_margin] {
    set worst [expr {1e9 * [sta::worst_slack_cmd $delay]}]
    set total [expr {1e9 * [sta::total_negative_slack_cmd $delay]}]
    set endpoints [dict create]
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max $margin] {
      dict set endpoints [get_full_name [get_property $path endpoint]] 1
    }
    set failing [dict size $endpoints]
    lappend lines [format "%-5s %-14s WNS %8.3f ns  TNS %10.3f ns  endpoints under %.3f ns %d" \
      $check $label $worst $total $margin $failing]
  }
  set channel [open [file join $::report_dir $name.summary.rpt] a]
  foreach line $lines {
    puts $channel $line
    puts "layout: $line"
  }
  close $channel
}

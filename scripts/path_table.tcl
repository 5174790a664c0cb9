# Lists every failing setup endpoint of one mode at one corner, with the
# path's depth and its cell and wire delay, for scripts/path_classes.py.
# Environment: PATH_DB (odb), PATH_SPEF, PATH_SDC, PATH_LIBS (list), PATH_OUT,
# and SIGNOFF_ROLE for the SRAM derates; PATH_SLACK_MAX (ns, default 0) lists
# every endpoint up to that slack instead, for a layout that meets timing.
foreach lib $::env(PATH_LIBS) {
  read_liberty $lib
}
read_db $::env(PATH_DB)
read_spef $::env(PATH_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATH_SDC)

set limit 100000
if {[info exists ::env(PATH_LIMIT)]} {
  set limit $::env(PATH_LIMIT)
}
set slack_max 0.0
if {[info exists ::env(PATH_SLACK_MAX)]} {
  set slack_max $::env(PATH_SLACK_MAX)
}
set ends [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 -slack_max $slack_max -sort_by_slack]

set channel [open $::env(PATH_OUT) w]
puts $channel [join {slack startpoint endpoint launch capture depth cell_ns wire_ns kind} \t]
foreach end $ends {
  set points [get_property $end points]
  set depth 0
  set cell 0.0
  set wire 0.0
  set previous ""
  set previous_time 0.0
  foreach point $points {
    set pin [get_property $point pin]
    set time [get_property $point arrival]
    if {$previous ne ""} {
      set step [expr {$time - $previous_time}]
      set same_instance 0
      if {![$pin is_top_level_port] && ![$previous is_top_level_port]} {
        set same_instance [expr {[$pin instance] eq [$previous instance]}]
      }
      if {$same_instance} {
        incr depth
        set cell [expr {$cell + $step}]
      } else {
        set wire [expr {$wire + $step}]
      }
    }
    set previous $pin
    set previous_time $time
  }

  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  set launch [get_property $end startpoint_clock]
  set launch_name [expr {$launch eq "" ? "none" : [get_name $launch]}]
  set capture [get_property $end endpoint_clock]
  set capture_name [expr {$capture eq "" ? "none" : [get_name $capture]}]
  set kind check
  if {[$end is_path_delay]} {
    set kind max_delay
  } elseif {[$end is_gated_clock]} {
    set kind gating
  } elseif {[$end is_output_delay]} {
    set kind output
  }
  puts $channel [join [list [format %.3f [get_property $end slack]] $start $finish $launch_name $capture_name \
    $depth [format %.3f $cell] [format %.3f $wire] $kind] \t]
}
close $channel
if {$slack_max > 0.0} {
  puts "path_table: [llength $ends] endpoints with slack up to $slack_max ns written to $::env(PATH_OUT)"
} else {
  puts "path_table: [llength $ends] failing endpoints written to $::env(PATH_OUT)"
}

# Writes the insertion and skew of every clock at its register and macro
# clock pins, from the rising edge at the port, and prints them.
proc write_tree_report {stage} {
  set channel [open [file join $::report_dir $stage.tree.rpt] w]
  puts $channel [format "%-9s %6s %9s %9s %9s %9s" clock sinks early late insertion skew]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set late {}
    set early {}
    foreach pin [all_registers -clock_pins -clock $name] {
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival] && $arrival > -1e9} {
        lappend late $arrival
        lappend early [get_property $pin arrival_min_rise]
      }
    }
    if {[llength $late] == 0} {
      continue
    }
    set insertion [tcl::mathfunc::max {*}$late]
    set skew [expr {$insertion - [tcl::mathfunc::min {*}$late]}]
    set line [format "%-9s %6d %9.3f %9.3f %9.3f %9.3f" $name [llength $late] \
      [tcl::mathfunc::min {*}$early] [tcl::mathfunc::min {*}$late] $insertion $skew]
    puts $channel $line
    puts "layout: tree $line"
  }
  close $channel
}

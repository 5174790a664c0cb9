source [file join [file dirname [info script]] common.tcl]

load_stage 1_floorplan
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]

# swap by odb
# The twin has the pins of the flop plus SCD and SCE, so the instance is made
# anew under the same name and every net moves across by pin name. SCD and
# SCE stay open until the chains are stitched, because with scan_en on five
# thousand pins the placer's timing repair strings that net through dozens of
# buffers.
set swapped 0
foreach inst [scan_candidates $block] {
  set name [$inst getName]
  set twin [scan_twin [$inst getMaster]]
  if {$twin == ""} {
    fail "$name: [[$inst getMaster] getName] has no scan twin"
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set group [$inst getGroup]
  $inst rename ${name}.unscanned
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    set iterm [$scan_inst findITerm $pin]
    if {$iterm == "NULL"} {
      fail "$name: [$twin getName] has no pin $pin"
    }
    $iterm connect $net
  }
  if {$group != "NULL"} {
    $group addInst $scan_inst
  }
  odb::dbInst_destroy $inst
  incr swapped
}
global_connect

set left 0
foreach inst [scan_candidates $block] {
  if {![is_scan_flop [$inst getMaster]]} {
    incr left
  }
}
if {$left > 0} {
  fail "$left flops of the core and ring domains are still without scan"
}
puts "layout: $swapped flops swapped for their scan twins"

save_stage 2_scan_swap

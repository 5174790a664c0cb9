source [file join [file dirname [info script]] common.tcl]

read_libraries_and_netlist
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell area of the scan netlist
# The flops of the core and ring domains are counted at the size of their
# scan twins, which they take in the next stage.
set scan_flops [scan_candidates $block]
foreach inst $scan_flops {
  set twin_of([$inst getName]) 1
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[info exists twin_of([$inst getName])]} {
    set twin [scan_twin $master]
    if {$twin == ""} {
      fail "[$inst getName]: [$master getName] has no scan twin"
    }
    set master $twin
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline
# The die is 1.6 by 1 with the long side west to east, and the core lies
# inside it with fixed margins. The outline was frozen with the RTL: 648 rows
# and 6,131 sites give the core that held the scan netlist's cells and macros
# at 46% then (2,820.26 x 1,762.56 um). Later netlists are placed in the same
# outline, and the log reports their utilization.
set margin_x 16.0
set margin_y 10.0
set rows 648
set sites 6131
set row_height 2.72
set site_width 0.46

# The rows and sites fix the core exactly, and the die's corner moves off the
# origin by the remainder of the margins on the site grid.
initialize_floorplan -site unithd -rows $rows -sites $sites \
  -core_space [list $margin_y $margin_y $margin_x $margin_x]

set die [$block getDieArea]
set core [$block getCoreArea]
foreach {name box} [list die $die core $core] {
  foreach side {xMin yMin xMax yMax} {
    set ${name}_$side [expr {[$box $side] / double($dbu)}]
  }
}
set die_width [expr {$die_xMax - $die_xMin}]
set die_height [expr {$die_yMax - $die_yMin}]
puts [format "layout: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um (%.5f:1)" \
  $cell_area $macro_area [expr {$core_xMax - $core_xMin}] [expr {$core_yMax - $core_yMin}] \
  $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "layout: floorplan utilization %.2f %%" [expr {100.0 * ($cell_area + $macro_area) \
  / (($core_xMax - $core_xMin) * ($core_yMax - $core_yMin))}]]

# routing tracks
make_tracks li1  -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

source [file join [file dirname [info script]] macros.tcl]

# well taps
# Rows are cut at the macro halos, so the taps see the rows that remain.
tapcell -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -distance 14 \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source [file join [file dirname [info script]] pdn.tcl]
source [file join [file dirname [info script]] pins.tcl]

set_signal_layers
save_stage 1_floorplan

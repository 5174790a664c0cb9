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
# The die is exactly 1.6 by 1 with the long side west to east. The core lies
# inside it with fixed margins, and its area is the cell and macro area at the
# starting utilization.
set utilization 0.46
set aspect 1.6
set margin_x 16.0
set margin_y 10.0
set row_height 2.72
set site_width 0.46

set core_area [expr {($cell_area + $macro_area) / $utilization}]
set a $aspect
set b [expr {-(2.0 * $margin_x + 2.0 * $aspect * $margin_y)}]
set c [expr {4.0 * $margin_x * $margin_y - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set rows [expr {round(($die_height - 2.0 * $margin_y) / $row_height)}]
set sites [expr {round(($aspect * ($rows * $row_height + 2.0 * $margin_y) - 2.0 * $margin_x) / $site_width)}]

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

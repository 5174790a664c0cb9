# band heights and channels, in microns
set band_south 150.0
set corridor 400.0
set soft_bus_height 110.0
set tie_channel 60.0
set least_channel 60.0
set least_band 150.0
set macro_halo 10.0

# SRAM edges on the global routing grid
# A top edge 0.8 um above a multiple of the 6.9 um gcell, counted from the die
# corner, keeps the pins along that edge routable, where other offsets
# overflowed.
set gcell 6.9
set edge_offset 0.8

proc find_macro {path} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^${path}\[./\]u_macro\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "expected one SRAM at $path, found [llength $found]"
  }
  return [lindex $found 0]
}

proc on_gcell_grid {top} {
  global die_yMin gcell edge_offset
  set steps [expr {ceil(($top - $die_yMin - $edge_offset) / $gcell - 1e-9)}]
  return [expr {$die_yMin + $edge_offset + $steps * $gcell}]
}

proc cells_matching {pattern} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc area_of {cells} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
  return $area
}

# Holds cells to a box, in microns, that other cells may share.
proc hold_to_region {name cells x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "layout: region %s %.2f %.2f to %.2f %.2f, %d cells" $name $x0 $y0 $x1 $y1 [llength $cells]]
}

set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {$macro_count != 7} {
  fail "expected seven SRAMs, found $macro_count"
}

foreach path {u_env0 u_env1 u_fft0 u_fft1 u_avg0 u_avg1 u_score} {
  set macro($path) [find_macro $path]
  set master [$macro($path) getMaster]
  set width($path) [expr {[$master getWidth] / double($dbu)}]
  set height($path) [expr {[$master getHeight] / double($dbu)}]
}

# rows from the south
# Row M2 faces its data edge north and row M1 south, both into the corridor.
# The score table sits in row M1 with its data edge north, facing the lanes.
set m2_top [on_gcell_grid [expr {$core_yMin + $band_south + $height(u_avg0)}]]
set m2_bottom [expr {$m2_top - $height(u_avg0)}]
set m1_top [on_gcell_grid [expr {$m2_top + $corridor + $height(u_env0)}]]
set m1_bottom [expr {$m1_top - $height(u_env0)}]
set score_bottom [expr {$m1_top - $height(u_score)}]
if {$core_yMax - $m1_top < $least_band} {
  fail [format "band N is only %.1f um tall" [expr {$core_yMax - $m1_top}]]
}

# columns from the west
# The port 0 control pins lie on one short edge. The outer macros are flush
# with the core and mirrored so that their control pins share a channel with
# their neighbor's. The middle channel carries only the tied port 1 pins.
set spare [expr {$core_xMax - $core_xMin - $width(u_env0) - $width(u_fft0) - $width(u_env1) - $width(u_score)}]
set control_channel [expr {$site_width * floor(($spare - $tie_channel) / 2.0 / $site_width)}]
if {$control_channel < $least_channel} {
  fail [format "control channels of %.1f um are under %.0f um" $control_channel $least_channel]
}
set env0_x $core_xMin
set fft0_x [expr {$env0_x + $width(u_env0) + $control_channel}]
set env1_x [expr {$fft0_x + $width(u_fft0) + $tie_channel}]
set score_x [expr {$core_xMax - $width(u_score)}]

set placement [list \
  u_env0  $env0_x  $m1_bottom    MY \
  u_fft0  $fft0_x  $m1_bottom    R0 \
  u_env1  $env1_x  $m1_bottom    MY \
  u_score $score_x $score_bottom MX \
  u_avg0  $env0_x  $m2_bottom    R180 \
  u_fft1  $fft0_x  $m2_bottom    MX \
  u_avg1  $env1_x  $m2_bottom    R180]

set halo [expr {round($macro_halo * $dbu)}]
foreach {path x y orientation} $placement {
  place_macro -macro_name [$macro($path) getName] -location [list $x $y] -orientation $orientation -exact
  $macro($path) setPlacementStatus FIRM
  odb::dbBox_create $macro($path) $halo $halo $halo $halo
  puts [format "layout: %-8s %-5s at %.2f %.2f" $path $orientation $x $y]
}

# channels between the macros
# Soft blockages keep logic out of the channels, so that the routes into the
# control pins pass their mouths.
set m1_channels [list \
  [expr {$env0_x + $width(u_env0)}] $fft0_x \
  [expr {$fft0_x + $width(u_fft0)}] $env1_x \
  [expr {$env1_x + $width(u_env1)}] $score_x]
foreach {x0 x1} $m1_channels {
  create_blockage -soft -region [list [expr {$x0 + $macro_halo}] $m1_bottom [expr {$x1 - $macro_halo}] $m1_top]
}
set m2_channels [list \
  [expr {$env0_x + $width(u_avg0)}] $fft0_x \
  [expr {$fft0_x + $width(u_fft1)}] $env1_x]
foreach {x0 x1} $m2_channels {
  create_blockage -soft -region [list [expr {$x0 + $macro_halo}] $m2_bottom [expr {$x1 - $macro_halo}] $m2_top]
}

# soft-bus band
# The band lies in the middle of the corridor on whole rows. Stage 1 is held
# to a region at the west end and stage 2 to one at the east end, next to
# their pins, and a soft blockage keeps other logic out of the band between.
# The regions admit other cells, so that the port buffers can stand there.
set band_rows [expr {round($soft_bus_height / $row_height)}]
set band_middle [expr {($m2_top + $m1_bottom) / 2.0}]
set band_bottom [expr {$core_yMin + $row_height * round(($band_middle - $core_yMin) / $row_height - $band_rows / 2.0)}]
set band_top [expr {$band_bottom + $band_rows * $row_height}]

set region_utilization 0.3
foreach stage {stage1 stage2} {
  set members($stage) [cells_matching "^u_soft_bus\[./\]${stage}_"]
  if {[llength $members($stage)] < 129} {
    fail "u_soft_bus $stage has [llength $members($stage)] registers, expected 129"
  }
  set region_width($stage) [expr {$site_width * ceil([area_of $members($stage)] / $region_utilization \
    / ($band_top - $band_bottom) / $site_width)}]
}
hold_to_region soft_bus_stage1 $members(stage1) \
  $core_xMin $band_bottom [expr {$core_xMin + $region_width(stage1)}] $band_top
hold_to_region soft_bus_stage2 $members(stage2) \
  [expr {$core_xMax - $region_width(stage2)}] $band_bottom $core_xMax $band_top
create_blockage -soft -region [list [expr {$core_xMin + $region_width(stage1)}] $band_bottom \
  [expr {$core_xMax - $region_width(stage2)}] $band_top]
puts [format "layout: soft-bus band %.2f to %.2f" $band_bottom $band_top]

# clock mux under the clock pins
# The mux and its leg synchronizers are held to a region at the middle of the
# north edge, so that every core sink counts its wire from there.
set mux_cells [cells_matching {^u_clock_mux[./]}]
if {[llength $mux_cells] == 0} {
  fail "no cells of u_clock_mux"
}
set mux_side [expr {$row_height * ceil(sqrt([area_of $mux_cells] / $region_utilization) / $row_height)}]
set mux_x0 [expr {$core_xMin + $site_width * round((($die_xMin + $die_xMax - $mux_side) / 2.0 - $core_xMin) / $site_width)}]
hold_to_region clock_mux $mux_cells $mux_x0 [expr {$core_yMax - $mux_side}] [expr {$mux_x0 + $mux_side}] $core_yMax

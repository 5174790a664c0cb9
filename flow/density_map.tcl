# Writes the cell density of the rows in square bins as a text map, north up,
# and prints the densest bin. Macros and their halos count as full.
proc write_density_map {stage {bin 100.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set step [expr {round($bin * $dbu)}]
  set columns [expr {int(ceil(double([$core dx]) / $step))}]
  set rows [expr {int(ceil(double([$core dy]) / $step))}]
  array set used {}
  array set free {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set used($column,$row) 0.0
      set free($column,$row) 0.0
    }
  }
  foreach row_object [$block getRows] {
    set box [$row_object getBBox]
    spread_area free [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$core xMin] [$core yMin] $step $columns $rows
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    spread_area used [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$core xMin] [$core yMin] $step $columns $rows
  }
  set densest 0.0
  set where ""
  set channel [open [file join $::report_dir $stage.density.txt] w]
  puts $channel "cell density in % of the row area, bins of $bin um, north up, -- where no rows"
  for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line {}
    for {set column 0} {$column < $columns} {incr column} {
      if {$free($column,$row) < 0.05 * $step * $step} {
        lappend line " --"
        continue
      }
      set density [expr {100.0 * $used($column,$row) / $free($column,$row)}]
      lappend line [format %3.0f $density]
      if {$density > $densest} {
        set densest $density
        set where [format "%.0f %.0f um" [expr {([$core xMin] + ($column + 0.5) * $step) / double($dbu)}] \
          [expr {([$core yMin] + ($row + 0.5) * $step) / double($dbu)}]]
      }
    }
    puts $channel [join $line ""]
  }
  close $channel
  puts [format "layout: densest %.0f um bin %.0f %% at %s" $bin $densest $where]
}

# adds the area of a box to the bins that it covers
proc spread_area {name x0 y0 x1 y1 origin_x origin_y step columns rows} {
  upvar 1 $name bins
  set first_column [expr {max(0, ($x0 - $origin_x) / $step)}]
  set last_column [expr {min($columns - 1, ($x1 - 1 - $origin_x) / $step)}]
  set first_row [expr {max(0, ($y0 - $origin_y) / $step)}]
  set last_row [expr {min($rows - 1, ($y1 - 1 - $origin_y) / $step)}]
  for {set row $first_row} {$row <= $last_row} {incr row} {
    set bottom [expr {max($y0, $origin_y + $row * $step)}]
    set top [expr {min($y1, $origin_y + ($row + 1) * $step)}]
    for {set column $first_column} {$column <= $last_column} {incr column} {
      set left [expr {max($x0, $origin_x + $column * $step)}]
      set right [expr {min($x1, $origin_x + ($column + 1) * $step)}]
      set bins($column,$row) [expr {$bins($column,$row) + double($right - $left) * ($top - $bottom)}]
    }
  }
}

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc tracks_of {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] == "HORIZONTAL"} {
    set coordinates [$grid getGridY]
  } else {
    set coordinates [$grid getGridX]
  }
  set dbu [$block getDbUnitsPerMicron]
  set tracks {}
  foreach coordinate $coordinates {
    lappend tracks [expr {$coordinate / double($dbu)}]
  }
  return $tracks
}

# Puts the ports in order on one edge, between two positions along it, at
# most max_pitch apart and centered in that stretch.
proc place_edge_pins {names edge layer from to {max_pitch 9.2}} {
  global die_xMin die_yMin die_xMax die_yMax
  set tracks {}
  foreach track [tracks_of $layer] {
    if {$track >= $from && $track <= $to} {
      lappend tracks $track
    }
  }
  set count [llength $names]
  if {$count == 0} {
    fail "no ports for $edge edge stretch $from to $to"
  }
  set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set step [expr {min([llength $tracks] / $count, max(1, int($max_pitch / $track_pitch)))}]
  if {$step < 1} {
    fail "$count ports do not fit between $from and $to on the $edge edge"
  }
  set first [expr {([llength $tracks] - ($count - 1) * $step - 1) / 2}]
  set index $first
  foreach name $names {
    set position [lindex $tracks $index]
    switch -- $edge {
      north { set location [list $position $die_yMax] }
      south { set location [list $position $die_yMin] }
      west  { set location [list $die_xMin $position] }
      east  { set location [list $die_xMax $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index $step
  }
}

# Shares a stretch of an edge among groups of ports, each in proportion to
# its size, in the order given.
proc place_edge_groups {groups edge layer from to} {
  set total 0
  foreach group $groups {
    incr total [llength $group]
  }
  set start $from
  foreach group $groups {
    set end [expr {$start + ($to - $from) * [llength $group] / double($total)}]
    place_edge_pins $group $edge $layer $start $end
    set start $end
  }
}

set middle [expr {($die_xMin + $die_xMax) / 2.0}]
set west_end [expr {$die_xMin + 40.0}]
set east_end [expr {$die_xMax - 40.0}]

# north edge
# Clocks in the middle above the clock mux, 10 um apart, then resets, samples
# and symbols to the west and the NCO word and configuration link to the east.
place_edge_pins {clk_ring clk_n clk_w scan_clk clk_fec} north met2 [expr {$middle - 25.0}] [expr {$middle + 25.0}] 10.0

place_edge_groups [list [ports_matching {*_rst_n}] [ports_matching {smp_*}] [ports_matching {sym_*}]] \
  north met2 $west_end [expr {$middle - 40.0}]
place_edge_groups [list [ports_matching {nco_*}] [ports_matching {cfg_*}]] \
  north met2 [expr {$middle + 40.0}] $east_end

# soft bus on met3, inside the band
# Bit 0 is southmost on both edges and every bit has the same height west and
# east, so that each bit runs straight across on one met3 track.
set soft_in [ports_matching {soft_in_*}]
set soft_out [ports_matching {soft_out_*}]
if {[llength $soft_in] != 129 || [llength $soft_out] != 129} {
  fail "soft bus has [llength $soft_in] inputs and [llength $soft_out] outputs, expected 129 each"
}
place_edge_pins $soft_in west met3 $band_bottom $band_top 0.68
place_edge_pins $soft_out east met3 $band_bottom $band_top 0.68

# south edge
place_edge_groups [list [ports_matching {ring_in_* ring_out_*}] [ports_matching {lock_*}] \
    [ports_matching {scan_in* scan_out* scan_en test_mode}]] \
  south met2 [expr {$die_xMin + 0.25 * $die_width}] [expr {$die_xMin + 0.75 * $die_width}]

# every signal port must have a place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] == "NONE"} {
    fail "port [$bterm getName] has no edge"
  }
}

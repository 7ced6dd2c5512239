# ===========================================================================
# pins.tcl   Port placement from the lane rule
# ===========================================================================

# Head-in and head-out share the north edge in lane order, each slot
# column carrying its eight lanes with in and out bits interleaved. The
# sidebands and the verdict sit at the spine. Clocks, reset and scan are on
# the south edge at the spine, in the channel between the upper-layer and
# routing tables.

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set plan  [floorplan_geometry $block]
set dbu   [dict get $plan dbu]

set layer [[$block getTech] findLayer M5]
set grid  [$block findTrackGrid $layer]
set track_origin [expr {[lindex [$grid getGridX] 0] / double($dbu)}]
set track_pitch  [expr {([lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]) / double($dbu)}]
dict set plan track_origin $track_origin
dict set plan track_pitch  $track_pitch
dict set plan track_width  [expr {[$layer getWidth] / double($dbu)}]

# ---------------------------------------------------------------------------
# Rows of pins on the M5 tracks between the straps
# ---------------------------------------------------------------------------

# A track is free if its wire keeps one track of room to both straps of a
# pair, which leaves 34 of the 45 tracks of each strap pitch. The grid's
# offset places the centre of the first strap of each pair.
proc free_tracks {plan lx ux} {
  set origin [dict get $plan track_origin]
  set pitch  [dict get $plan track_pitch]
  set period [dict get $plan m5_pitch]
  set width  [dict get $plan m5_width]
  set room   [expr {$pitch + [dict get $plan track_width] / 2}]
  set low    [expr {1.5 * $width + [dict get $plan m5_spacing] + $room}]
  set high   [expr {$period - $width / 2 - $room}]
  set free {}
  for {set index [expr {int(ceil(($lx - $origin) / $pitch))}]} {$origin + $index * $pitch <= $ux} {incr index} {
    set x [expr {$origin + $index * $pitch}]
    set phase [expr {fmod($x - [dict get $plan core_lx] - [dict get $plan m5_offset], $period)}]
    if {$phase < 0} {
      set phase [expr {$phase + $period}]
    }
    if {$phase >= $low && $phase <= $high} {
      lappend free $x
    }
  }
  return $free
}

# Pins stand at least three tracks apart, packed from the west end of their
# span and then shifted so that the row is centred in it.
proc pack {free count least} {
  set picked {}
  foreach x $free {
    if {[llength $picked] == $count} {
      break
    }
    if {![llength $picked] || $x - [lindex $picked end] >= $least - 1e-6} {
      lappend picked $x
    }
  }
  return $picked
}

proc place_row {plan names lx ux y} {
  set least [expr {3 * [dict get $plan track_pitch]}]
  set free [free_tracks $plan $lx $ux]
  set picked [pack $free [llength $names] $least]
  if {[llength $picked] < [llength $names]} {
    error "pins: [llength $names] pins do not fit between $lx and $ux um"
  }
  set shift [expr {(($ux - [lindex $picked end]) - ([lindex $picked 0] - $lx)) / 2}]
  set shifted [pack [lmap x $free {expr {$x >= [lindex $picked 0] + $shift ? $x : [continue]}}] [llength $names] $least]
  if {[llength $shifted] == [llength $names]} {
    set picked $shifted
  }
  foreach name $names x $picked {
    place_pin -pin_name $name -layer M5 -location [list $x $y] -force_to_die_boundary
  }
}

# ---------------------------------------------------------------------------
# North edge: lanes
# ---------------------------------------------------------------------------

set north [dict get $plan die_uy]
for {set column 0} {$column < 8} {incr column} {
  set names {}
  for {set lane [expr {8 * $column}]} {$lane < 8 * $column + 8} {incr lane} {
    for {set bit 0} {$bit < 8} {incr bit} {
      lappend names "in_data\[[expr {8 * $lane + $bit}]\]" "out_data\[[expr {8 * $lane + $bit}]\]"
    }
  }
  place_row $plan $names [dict get $plan column_lx $column] [dict get $plan column_ux $column] $north
}

# ---------------------------------------------------------------------------
# North edge: sidebands and verdict at the spine
# ---------------------------------------------------------------------------

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set names [concat in_valid in_start in_end [bus in_count 7] [bus in_profile 5] [bus in_handle 16] in_config \
                  out_valid out_start out_end [bus out_count 7] [bus out_profile 5] [bus out_handle 16] out_config \
                  [bus out_verdict 32]]
place_row $plan $names [dict get $plan spine_lx] [dict get $plan spine_ux] $north

# ---------------------------------------------------------------------------
# South edge: clocks, reset and scan
# ---------------------------------------------------------------------------

set names [concat [bus scan_in 16] scan_mode rst_n clk scan_clk scan_en [bus scan_out 16]]
place_row $plan $names [expr {[dict get $plan spine_x] - 6.0}] [expr {[dict get $plan spine_x] + 6.0}] [dict get $plan die_ly]

# ===========================================================================
# check_floorplan.tcl   Placed design held to the floorplan and scan plan
# ===========================================================================

source [file join [file dirname [info script]] .. flow geometry.tcl]

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set plan  [floorplan_geometry $block]
set dbu   [dict get $plan dbu]
set failed 0

proc verdict {name ok detail} {
  global failed
  if {$ok} {
    puts [format "PASS  %-24s %s" $name $detail]
  } else {
    puts [format "FAIL  %-24s %s" $name $detail]
    incr failed
  }
}

proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

proc on_grid {value step} {
  expr {abs($value / $step - round($value / $step)) < 1e-3}
}

# ---------------------------------------------------------------------------
# Outline and starting utilization
# ---------------------------------------------------------------------------

# A level whose settings fix the outline must keep it exactly and start at
# 48% at most. Otherwise the outline is a 2:1 die sized for 48%.
set settings {}
foreach file $::env(CHECK_CONFIG) {
  set channel [open $file]
  append settings [read $channel] \n
  close $channel
}

proc setting {name} {
  global settings
  set value ""
  foreach {line found} [regexp -all -inline -line "^export $name *= *(.+?) *$" $settings] {
    set value $found
  }
  return $value
}

set die_width   [expr {[dict get $plan die_ux] - [dict get $plan die_lx]}]
set die_height  [expr {[dict get $plan die_uy] - [dict get $plan die_ly]}]
set core_area   [expr {([dict get $plan core_ux] - [dict get $plan core_lx]) * ([dict get $plan core_uy] - [dict get $plan core_ly])}]
set fixed_die   [setting DIE_AREA]
set fixed_core  [setting CORE_AREA]
set die_box     [list [dict get $plan die_lx] [dict get $plan die_ly] [dict get $plan die_ux] [dict get $plan die_uy]]
set core_box    [list [dict get $plan core_lx] [dict get $plan core_ly] [dict get $plan core_ux] [dict get $plan core_uy]]

proc same_box {found expected} {
  if {[llength $found] != 4 || [llength $expected] != 4} {
    return 0
  }
  foreach a $found b $expected {
    if {abs($a - $b) > 0.0005} {
      return 0
    }
  }
  return 1
}

if {$fixed_die eq ""} {
  verdict outline [expr {abs($die_width - 2 * $die_height) < 0.01}] [format "die %.2f x %.2f um" $die_width $die_height]
} else {
  verdict outline [expr {[same_box $die_box $fixed_die] && [same_box $core_box $fixed_core]}] \
    [format "die %s, core %s, settings {%s} {%s}" $die_box $core_box $fixed_die $fixed_core]
}

set units [open $::env(CHECK_UNITS)]
set start_area 0
foreach line [split [read $units] \n] {
  if {[lindex $line 0] eq "total"} {
    set start_area [lindex $line end]
  }
}
close $units
if {$start_area <= 0} {
  error "check_floorplan: no total area in $::env(CHECK_UNITS)"
}
set start [expr {100.0 * $start_area / $core_area}]
if {$fixed_die eq ""} {
  verdict start_utilization [expr {$start >= 47.0 && $start <= 48.0}] [format "%.1f%% of the core at synthesis, 48%% planned" $start]
} else {
  verdict start_utilization [expr {$start <= 48.0}] [format "%.2f%% of the fixed core at synthesis, 48%% at most" $start]
}

# The spares stand on the rows before global placement, so the placed
# start is the synthesized netlist's with their area added.
set spare_area 0.0
set spare_count 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_[0-9]+_[0-9]+_[a-z]+[0-9]+$} [$inst getName]]} {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr spare_count
  }
}
set spare_share  [expr {100.0 * $spare_area / $core_area}]
set placed_start [expr {100.0 * ($start_area + $spare_area) / $core_area}]
if {$spare_count == 0} {
  verdict spare_area 0 "no spare cells"
  verdict placed_start 0 "no spare cells"
} else {
  verdict spare_area [expr {$spare_share <= 1.0}] \
    [format "%.2f%% of the core in %d spares (%.1f um2), 1%% at most" $spare_share $spare_count $spare_area]
  verdict placed_start [expr {$placed_start <= 48.7}] \
    [format "%.2f%% of the core with the spares, %.2f%% at synthesis, 48.7%% at most" $placed_start $start]
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

set slots {}
set tables {}
set boxes {}
set halo_faults {}
set grid_faults {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {$master eq "fakeregfile_64x64" && [regexp {u_slot([0-7])\.} $name -> slot]} {
    dict set slots $slot $inst
  } elseif {$master eq "fakeram_256x64" && [regexp {u_(option_table[0-3]|protocol_table|routing_table)\.} $name -> table]} {
    dict set tables $table $inst
  }

  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [um [$halo xMin]] != 2.0 || [um [$halo yMin]] != 2.0 || [um [$halo xMax]] != 2.0 || [um [$halo yMax]] != 2.0} {
    lappend halo_faults $name
  }
  if {![on_grid [expr {[um [$box xMin]] - [dict get $plan core_lx]}] 0.054] || ![on_grid [expr {[um [$box yMin]] - [dict get $plan core_ly]}] 0.27]
      || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend grid_faults $name
  }
  lappend boxes [list $name [expr {[um [$box xMin]] - 2}] [expr {[um [$box yMin]] - 2}] [expr {[um [$box xMax]] + 2}] [expr {[um [$box yMax]] + 2}]]
}
verdict macro_count [expr {[dict size $slots] == 8 && [dict size $tables] == 6}] "[dict size $slots] head buffer, [dict size $tables] table macros"
verdict macro_halo [expr {[llength $halo_faults] == 0}] [expr {[llength $halo_faults] ? "no 2 um halo: $halo_faults" : "2 um on every side"}]
verdict macro_grid [expr {[llength $grid_faults] == 0}] [expr {[llength $grid_faults] ? "off the site grid or not fixed: $grid_faults" : "fixed, on sites and rows"}]

set overlaps {}
foreach a $boxes {
  lassign $a name lx ly ux uy
  if {$lx < [dict get $plan core_lx] - 2.01 || $ly < [dict get $plan core_ly] - 2.01 || $ux > [dict get $plan core_ux] + 2.01 || $uy > [dict get $plan core_uy] + 2.01} {
    lappend overlaps "$name outside the core"
  }
  foreach b $boxes {
    lassign $b other olx oly oux ouy
    if {$name < $other && $lx < $oux - 2.01 && $olx < $ux - 2.01 && $ly < $ouy - 2.01 && $oly < $uy - 2.01} {
      lappend overlaps "$name with $other"
    }
  }
}
verdict macro_overlap [expr {[llength $overlaps] == 0}] [expr {[llength $overlaps] ? $overlaps : "none, halos apart"}]

# Head buffer row: R0, centred in its column, top 7 um below the core edge
set faults {}
dict for {slot inst} $slots {
  set box [$inst getBBox]
  set gap [expr {[dict get $plan core_uy] - [um [$box yMax]]}]
  set middle [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set column_middle [expr {([dict get $plan column_lx $slot] + [dict get $plan column_ux $slot]) / 2}]
  if {[$inst getOrient] ne "R0"} {
    lappend faults "u_slot$slot is [$inst getOrient]"
  }
  if {abs($middle - $column_middle) > 0.06} {
    lappend faults [format "u_slot%d centred at %.2f, column %d at %.2f" $slot $middle $slot $column_middle]
  }
  if {$gap < 7.0 || $gap > 7.0 + 2.16} {
    lappend faults [format "u_slot%d top %.2f um below the core edge" $slot $gap]
  }
}
verdict head_buffer_row [expr {[llength $faults] == 0}] [expr {[llength $faults] ? $faults : "R0, centred in each column, top 7 um below the core's north edge"}]

# Table pairs: west one mirrored, pins facing a 12 um channel, the centre
# pair on the spine and the others 20 um from it
set pair_width 0.0
if {[dict exists $tables option_table0]} {
  set pair_width [expr {2 * [um [[[dict get $tables option_table0] getMaster] getWidth]] + 12.0}]
}
set spine_x [dict get $plan spine_x]
set faults {}
foreach {west east centre} [list option_table0 option_table1 [expr {$spine_x - $pair_width - 20.0}] \
                                 protocol_table routing_table $spine_x \
                                 option_table2 option_table3 [expr {$spine_x + $pair_width + 20.0}]] {
  if {![dict exists $tables $west] || ![dict exists $tables $east]} {
    lappend faults "$west or $east missing"
    continue
  }
  set west_box [[dict get $tables $west] getBBox]
  set east_box [[dict get $tables $east] getBBox]
  set channel [expr {[um [$east_box xMin]] - [um [$west_box xMax]]}]
  set middle  [expr {([um [$east_box xMin]] + [um [$west_box xMax]]) / 2}]
  if {[[dict get $tables $west] getOrient] ne "MY" || [[dict get $tables $east] getOrient] ne "R0"} {
    lappend faults "$west [[dict get $tables $west] getOrient], $east [[dict get $tables $east] getOrient]"
  }
  if {abs($channel - 12.0) > 0.11 || abs($middle - $centre) > 0.5} {
    lappend faults [format "%s and %s: channel %.2f um at %.2f" $west $east $channel $middle]
  }
  if {[um [$west_box yMin]] - [dict get $plan core_ly] > 2.16 || [um [$east_box yMin]] - [dict get $plan core_ly] > 2.16} {
    lappend faults "$west and $east off the south edge"
  }
}
verdict table_pairs [expr {[llength $faults] == 0}] [expr {[llength $faults] ? $faults : "three facing pairs on 12 um channels, 20 um apart on the south edge"}]

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set north_order {}
for {set lane 0} {$lane < 64} {incr lane} {
  if {$lane == 32} {
    lappend north_order {*}[concat in_valid in_start in_end [bus in_count 7] [bus in_profile 5] [bus in_handle 16] in_config \
      out_valid out_start out_end [bus out_count 7] [bus out_profile 5] [bus out_handle 16] out_config [bus out_verdict 32]]
  }
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend north_order "in_data\[[expr {8 * $lane + $bit}]\]" "out_data\[[expr {8 * $lane + $bit}]\]"
  }
}
set south_order [concat [bus scan_in 16] scan_mode rst_n clk scan_clk scan_en [bus scan_out 16]]

set north {}
set south {}
set faults {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq "" || [$pin getPlacementStatus] eq "NONE"} {
    lappend faults "$name not placed"
    continue
  }
  set box [lindex [$pin getBoxes] 0]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  if {[[$box getTechLayer] getName] ne "M5"} {
    lappend faults "$name on [[$box getTechLayer] getName]"
  }
  if {abs([um [$box yMax]] - [dict get $plan die_uy]) < 1e-3} {
    lappend north [list $x $name]
  } elseif {abs([um [$box yMin]] - [dict get $plan die_ly]) < 1e-3} {
    lappend south [list $x $name]
    if {$x < [dict get $plan spine_lx] || $x > [dict get $plan spine_ux]} {
      lappend faults "$name outside the spine"
    }
  } else {
    lappend faults "$name on neither the north nor the south edge"
  }
}
set north_found [lmap entry [lsort -real -index 0 $north] {lindex $entry 1}]
set south_found [lmap entry [lsort -real -index 0 $south] {lindex $entry 1}]
verdict pin_placement [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [lrange $faults 0 9] : "all on M5, on their edges"}]

proc first_difference {found expected} {
  for {set index 0} {$index < max([llength $found], [llength $expected])} {incr index} {
    if {[lindex $found $index] ne [lindex $expected $index]} {
      return "position $index holds [lindex $found $index], expected [lindex $expected $index]"
    }
  }
  return ""
}
set difference [first_difference $north_found $north_order]
verdict north_pin_order [expr {$difference eq ""}] [expr {$difference eq "" ? "[llength $north_found] pins in lane order" : $difference}]
set difference [first_difference $south_found $south_order]
verdict south_pin_order [expr {$difference eq ""}] [expr {$difference eq "" ? "[llength $south_found] pins at the spine" : $difference}]

# Pins keep a track of room to the M5 straps of the grid and stand at
# least three tracks apart.
set pitch 0.048
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getDY] > [$box getDX]} {
        lappend straps [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
      }
    }
  }
}
set faults {}
foreach row [list [lsort -real -index 0 $north] [lsort -real -index 0 $south]] {
  set previous ""
  foreach entry $row {
    lassign $entry x name
    foreach strap $straps {
      lassign $strap lx ux ly uy
      if {$x > $lx - $pitch - 0.012 && $x < $ux + $pitch + 0.012 && ($uy > [dict get $plan core_uy] - 1.0 || $ly < [dict get $plan core_ly] + 1.0)} {
        lappend faults "$name under a strap at [format %.3f $lx]"
        break
      }
    }
    if {$previous ne "" && $x - $previous < 3 * $pitch - 1e-3} {
      lappend faults "$name [format %.3f [expr {$x - $previous}]] um from its neighbour"
    }
    set previous $x
  }
}
if {[llength $straps] == 0} {
  lappend faults "no M5 straps found"
}
verdict pin_tracks [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [lrange $faults 0 9] : "off the M5 straps, three tracks apart or more"}]

set faults {}
foreach entry $north {
  lassign $entry x name
  if {[regexp {_data\[([0-9]+)\]} $name -> bit]} {
    set column [expr {$bit / 64}]
    if {$x < [dict get $plan column_lx $column] || $x > [dict get $plan column_ux $column]} {
      lappend faults "$name outside column $column"
    }
  } elseif {$x < [dict get $plan spine_lx] || $x > [dict get $plan spine_ux]} {
    lappend faults "$name outside the spine"
  }
}
verdict lanes_over_columns [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [lrange $faults 0 9] : "every lane over its slot column"}]

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

set lowest  [setting MIN_ROUTING_LAYER]
set highest [setting MAX_ROUTING_LAYER]
verdict signal_layers [expr {$lowest eq "M2" && $highest eq "M7"}] "signals on $lowest to $highest"

# Supply pins on M8 and M9 only. On M6 and M7 the grid has via pads alone,
# never straps, and over the head buffer row, where M6 is the only
# east-west layer across the beat, no supply wire at all.
set band_ly [dict get $plan die_uy]
set band_uy [dict get $plan die_ly]
dict for {slot inst} $slots {
  set band_ly [expr {min($band_ly, [um [[$inst getBBox] yMin]] - 2.0)}]
  set band_uy [expr {max($band_uy, [um [[$inst getBBox] yMax]] + 2.0)}]
}
set faults {}
set row_spans {}
set row_faults 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[llength [$net getBTerms]] == 0} {
    lappend faults "[$net getName] has no pins"
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ni {M8 M9}} {
          lappend faults "[$net getName] pin on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layers [lmap via_box [$via getBoxes] {[$via_box getTechLayer] getName}]
      } else {
        set layers [list [[$box getTechLayer] getName]]
        if {[lindex $layers 0] in {M6 M7} && max([um [$box getDX]], [um [$box getDY]]) > 2.0} {
          lappend faults "[$net getName] strap on [lindex $layers 0]"
        }
      }
      set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
      if {"M6" in $layers && $y > $band_ly && $y < $band_uy} {
        lappend row_spans [list [um [$box yMin]] [um [$box yMax]]]
        if {![$box isVia] && max([um [$box getDX]], [um [$box getDY]]) > 2.0} {
          incr row_faults
        }
      }
    }
  }
}
verdict supply_layers [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [lrange [lsort -unique $faults] 0 9] : "supply pins on M8 and M9, no straps on M6 and M7"}]
# M6 tracks under the supply shapes over the row, from their merged spans
set row_taken 0.0
set span_top -1.0
foreach span [lsort -real -index 0 $row_spans] {
  lassign $span low high
  if {$low > $span_top} {
    set row_taken [expr {$row_taken + $high - $low}]
    set span_top $high
  } elseif {$high > $span_top} {
    set row_taken [expr {$row_taken + $high - $span_top}]
    set span_top $high
  }
}
set row_tracks [expr {int(ceil($row_taken / 0.064))}]
verdict head_buffer_row_m6 [expr {$row_faults == 0}] "$row_faults supply straps on M6 over the head buffer row, $row_tracks M6 tracks under via pads"

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
  }
}

# Follows SI loads from scan_in to scan_out, through the buffer trees that
# repair may have put on a chain net. Returns the next scan flop's SI, or
# the net that drives the chain's scan_out.
proc next_stage {net port} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
      return [list port $net]
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $iterm]
      }
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]] && [[$iterm getMTerm] getName] eq "A"} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return {}
}

set faults {}
set stitched 0
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set port "scan_out\[$chain\]"
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {1} {
    set stage [next_stage $net $port]
    if {[llength $stage] == 0} {
      lappend faults "chain $chain stops at [$net getName]"
      break
    }
    lassign $stage kind found
    if {$kind eq "port"} {
      break
    }
    incr length
    set net [[[$found getInst] findITerm QN] getNet]
    if {$length > $flops} {
      lappend faults "chain $chain loops"
      break
    }
  }
  lappend lengths $length
  incr stitched $length
}
verdict scan_chains [expr {[llength $faults] == 0 && $stitched == $flops}] \
  [expr {[llength $faults] ? $faults : "16 chains hold $stitched of $flops scan flops, [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] each"}]

# ---------------------------------------------------------------------------
# Spine density
# ---------------------------------------------------------------------------

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  if {$x >= [dict get $plan spine_lx] && $x < [dict get $plan spine_ux]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set lx [expr {max([um [$box xMin]], [dict get $plan spine_lx])}]
  set ux [expr {min([um [$box xMax]], [dict get $plan spine_ux])}]
  if {$ux > $lx} {
    set row_area [expr {$row_area + ($ux - $lx) * [um [expr {[$box yMax] - [$box yMin]}]]}]
  }
}
set density [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0.0}]
verdict spine_density [expr {$cell_area > 0 && $density <= 85.0}] [format "%.1f%% of the spine's rows, 85%% at most" $density]

if {$failed} {
  puts "check_floorplan: $failed checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"

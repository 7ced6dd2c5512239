# ===========================================================================
# eco_room.tcl   Free sites and clock leaf fan-out for the ECO
# ===========================================================================

# Reports, for the table channels and the spine, the share of the row area
# that no cell holds (fillers and decaps count as free, taps as held) and
# the fan-out of the clock leaf nets that reach flip-flops there. It
# judges nothing: the figures go into the run record.

foreach lef $::env(ROOM_LEFS) {
  read_lef $lef
}
read_def $::env(ROOM_DEF)
source [file join [file dirname [info script]] .. flow geometry.tcl]

set block [ord::get_db_block]
set plan  [floorplan_geometry $block]
set dbu   [dict get $plan dbu]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# ---------------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------------

# Each facing table pair has its channel between the two macros, up to the
# tables' top edge. The spine is the centre band over the whole core.
set tables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend tables [list [um [[$inst getBBox] xMin]] $inst]
  }
}
if {[llength $tables] != 6} {
  error "eco_room: found [llength $tables] tables, expected 6"
}
set tables [lsort -real -index 0 $tables]
set regions {}
foreach {west east} $tables name {channel_west channel_centre channel_east} {
  set west_box [[lindex $west 1] getBBox]
  set east_box [[lindex $east 1] getBBox]
  lappend regions [list $name [um [$west_box xMax]] [dict get $plan core_ly] [um [$east_box xMin]] [um [$west_box yMax]]]
}
lappend regions [list spine [dict get $plan spine_lx] [dict get $plan core_ly] [dict get $plan spine_ux] [dict get $plan core_uy]]

# ---------------------------------------------------------------------------
# Cells and leaves by region
# ---------------------------------------------------------------------------

proc region_of {x y} {
  foreach region $::regions {
    lassign $region name lx ly ux uy
    if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} {
      return $name
    }
  }
  return ""
}

foreach region $regions {
  set name [lindex $region 0]
  set held($name) 0.0
  set flops($name) 0
  set leaves($name) {}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set box  [$inst getBBox]
  set name [region_of [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  if {$name eq ""} {
    continue
  }
  set held($name) [expr {$held($name) + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[string match SDF* [$master getName]]} {
    incr flops($name)
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne "NULL"} {
      lappend leaves($name) $clock
    }
  }
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set out [open $::env(ROOM_OUT) w]
puts $out [format "%-15s %10s %10s %8s %7s %7s %12s %12s" region area_um2 held_um2 free_pct flops leaves leaf_fanout leaf_fanout]
puts $out [format "%-15s %10s %10s %8s %7s %7s %12s %12s" "" "" "" "" "" "" mean max]
foreach region $regions {
  lassign $region name lx ly ux uy
  set area [expr {($ux - $lx) * ($uy - $ly)}]
  set fanouts {}
  foreach net [lsort -unique $leaves($name)] {
    lappend fanouts [expr {[llength [$net getITerms]] - 1}]
  }
  if {[llength $fanouts] == 0} {
    error "eco_room: no clock leaf reaches a flip-flop in $name"
  }
  set mean [expr {[tcl::mathop::+ {*}$fanouts] / double([llength $fanouts])}]
  set max  [tcl::mathfunc::max {*}$fanouts]
  puts $out [format "%-15s %10.1f %10.1f %8.1f %7d %7d %12.1f %12d" $name $area $held($name) \
    [expr {100.0 * (1.0 - $held($name) / $area)}] $flops($name) [llength $fanouts] $mean $max]
}
close $out

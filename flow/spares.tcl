# ===========================================================================
# spares.tcl   Spare cell clusters, placed and fixed
# ===========================================================================

source [file join [file dirname [info script]] geometry.tcl]

# The flow sources this inside a procedure, and the procedures below read
# these at global level.
global block db plan dbu core_lx core_ly core_ux core_uy spine_lx spine_ux spine_x
global cluster_width cluster_height keep_out macro_boxes channels rows row_height occupied

set block [ord::get_db_block]
set db    [ord::get_db]
set plan  [floorplan_geometry $block]
set dbu   [dict get $plan dbu]

# ---------------------------------------------------------------------------
# Cluster contents
# ---------------------------------------------------------------------------

set gate_kinds {
  nand NAND2x1_ASAP7_75t_L 4
  nor  NOR2x1_ASAP7_75t_L  4
  inv  INVx2_ASAP7_75t_L   2
  aoi  AOI22x1_ASAP7_75t_L 2
  oai  OAI22x1_ASAP7_75t_L 2
  xor  XOR2x2_ASAP7_75t_L  1
  xnor XNOR2x2_ASAP7_75t_L 1
}
set buffer_masters {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set flop_master    SDFHx1_ASAP7_75t_L
set tie_master     TIELOx1_ASAP7_75t_L

# ---------------------------------------------------------------------------
# Cluster centres
# ---------------------------------------------------------------------------

# A grid of ten columns and five rows over the core, the spine at twice
# its density, gate-only clusters in the port band and one in each table
# channel. A grid point that falls on a macro or its halo moves sideways
# to the nearest free place within 12 um, or is left out.
set core_lx [dict get $plan core_lx]
set core_ly [dict get $plan core_ly]
set core_ux [dict get $plan core_ux]
set core_uy [dict get $plan core_uy]
set spine_lx [dict get $plan spine_lx]
set spine_ux [dict get $plan spine_ux]
set spine_x  [dict get $plan spine_x]

set cluster_width  5.0
set cluster_height 0.81
set keep_out       2.3

set macro_boxes {}
set table_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set lx [expr {[$box xMin] / double($dbu)}]
  set ly [expr {[$box yMin] / double($dbu)}]
  set ux [expr {[$box xMax] / double($dbu)}]
  set uy [expr {[$box yMax] / double($dbu)}]
  lappend macro_boxes [list $lx $ly $ux $uy]
  if {[$master getName] eq "fakeram_256x64"} {
    lappend table_boxes [list $lx $ly $ux $uy]
  }
}
set table_boxes [lsort -real -index 0 $table_boxes]
set channels {}
foreach {west east} $table_boxes {
  lappend channels [list [lindex $west 2] [lindex $east 0] [lindex $west 3]]
}
if {[llength $channels] != 3} {
  error "spares: found [llength $channels] table channels, expected 3"
}

proc blocked {x y} {
  set half_width  [expr {$::cluster_width / 2 + 0.4}]
  set half_height $::cluster_height
  if {$x - $half_width < $::core_lx || $x + $half_width > $::core_ux ||
      $y - $half_height < $::core_ly || $y + $half_height > $::core_uy} {
    return 1
  }
  foreach box $::macro_boxes {
    lassign $box lx ly ux uy
    if {$x + $half_width > $lx - $::keep_out && $x - $half_width < $ux + $::keep_out &&
        $y + $half_height > $ly - $::keep_out && $y - $half_height < $uy + $::keep_out} {
      return 1
    }
  }
  foreach channel $::channels {
    lassign $channel lx ux uy
    if {$x + $half_width > $lx && $x - $half_width < $ux && $y - $half_height < $uy + $::keep_out} {
      return 1
    }
  }
  return 0
}

proc in_spine {x} {
  expr {$x > $::spine_lx - 3.0 && $x < $::spine_ux + 3.0}
}

set columns 10
set pitch [expr {($core_ux - $core_lx) / $columns}]
set grid_x {}
for {set column 0} {$column < $columns} {incr column} {
  lappend grid_x [expr {$core_lx + $pitch * ($column + 0.5)}]
}

set clusters {}
foreach y {12.0 37.0 58.0 80.0 110.0} {
  foreach x $grid_x {
    if {[in_spine $x]} {
      continue
    }
    set found {}
    for {set step 0} {$step <= 24 && $found eq ""} {incr step} {
      foreach side {1 -1} {
        set candidate [expr {$x + $side * $step * 0.5}]
        if {![blocked $candidate $y] && ![in_spine $candidate]} {
          set found $candidate
          break
        }
      }
    }
    if {$found ne ""} {
      lappend clusters [list $found $y full]
    }
  }
}

foreach y {52.5 65.0 77.5 90.0 102.5 115.0} {
  foreach x [list [expr {$spine_x - 10.0}] [expr {$spine_x + 10.0}]] {
    lappend clusters [list $x $y full]
  }
}

# The port band holds the 1,120 port registers, whose clock branch keeps
# its sinks, so its clusters have no flip-flop. So do the channels'.
set port_y [expr {$core_uy - 3.0}]
set port_pitch [expr {($core_ux - $core_lx) / 6}]
for {set column 0} {$column < 6} {incr column} {
  lappend clusters [list [expr {$core_lx + $port_pitch * ($column + 0.5)}] $port_y gates]
}

# The channel's cells fill it from the core's edge to the tables' top, so
# its cluster stands at half its height.
foreach channel $channels {
  lassign $channel lx ux uy
  lappend clusters [list [expr {($lx + $ux) / 2}] [expr {($core_ly + $uy) / 2}] gates]
}

# ---------------------------------------------------------------------------
# Rows and what already stands on them
# ---------------------------------------------------------------------------

set rows {}
foreach row [$block getRows] {
  set origin [$row getOrigin]
  lappend rows [list [lindex $origin 1] $row]
}
set rows [lsort -integer -index 0 $rows]
set site_width [[[lindex $rows 0 1] getSite] getWidth]
set row_height [[[lindex $rows 0 1] getSite] getHeight]

set occupied [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach entry $rows {
    set row_y [lindex $entry 0]
    if {[$box yMin] < $row_y + $row_height && [$box yMax] > $row_y} {
      dict lappend occupied $row_y [list [$box xMin] [$box xMax]]
    }
  }
}

proc row_at {y} {
  foreach entry $::rows {
    if {[lindex $entry 0] + $::row_height > $y} {
      return [lindex $entry 1]
    }
  }
  error "spares: no row at $y"
}

proc free_x {row_y x width} {
  if {![dict exists $::occupied $row_y]} {
    return $x
  }
  set moved 1
  while {$moved} {
    set moved 0
    foreach span [dict get $::occupied $row_y] {
      lassign $span lx ux
      if {$x < $ux && $x + $width > $lx} {
        set x [expr {$ux}]
        set moved 1
      }
    }
  }
  return $x
}

# ---------------------------------------------------------------------------
# Clusters
# ---------------------------------------------------------------------------

set scan_enable [[$block findBTerm scan_en] getNet]

proc make_cell {name master_name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} {
    error "spares: instance $name exists already"
  }
  return $inst
}

set clock_driver [$block findInst u_clock_mux.u_select]
if {$clock_driver eq "NULL"} {
  error "spares: no clock mux u_clock_mux.u_select"
}
set clock_net [[$clock_driver findITerm Y] getNet]

set names [dict create]
set spare_count 0
set flop_count 0
foreach cluster $clusters {
  lassign $cluster x y contents
  set prefix [format "spare_%d_%d" [expr {int(($x - $core_lx) / 12.5)}] [expr {int(($y - $core_ly) / 6.25)}]]
  if {[dict exists $names $prefix]} {
    error "spares: two clusters named $prefix"
  }
  dict set names $prefix 1

  set tie [make_cell ${prefix}_tie0 $tie_master]
  set low [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $low

  set cells {}
  if {$contents eq "full"} {
    foreach n {0 1} {
      set flop [make_cell ${prefix}_dff$n $flop_master]
      [$flop findITerm D] connect $low
      [$flop findITerm CLK] connect $clock_net
      [$flop findITerm SE] connect $scan_enable
      set output [odb::dbNet_create $block ${prefix}_dff${n}_qn]
      [$flop findITerm QN] connect $output
      [$flop findITerm SI] connect $output
      lappend cells $flop
      incr flop_count
    }
  }
  foreach {kind master count} $gate_kinds {
    for {set n 0} {$n < $count} {incr n} {
      lappend cells [make_cell ${prefix}_$kind$n $master]
    }
  }
  set n 0
  foreach master $buffer_masters {
    lappend cells [make_cell ${prefix}_buf$n $master]
    incr n
  }
  lappend cells $tie

  foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
  }

  # Cells in rows of at most the cluster's width, from the centre's row up
  set row [row_at [expr {round(($y - $cluster_height / 2) * $dbu)}]]
  set start [expr {round(($x - $cluster_width / 2) * $dbu)}]
  set row_x [lindex [$row getOrigin] 0]
  set start [expr {$row_x + (($start - $row_x) / $site_width) * $site_width}]
  set cursor $start
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    set row_y [lindex [$row getOrigin] 1]
    set cursor [free_x $row_y $cursor $width]
    if {$cursor + $width > $start + round($cluster_width * $dbu)} {
      set row [row_at [expr {$row_y + $row_height}]]
      set row_y [lindex [$row getOrigin] 1]
      set cursor [free_x $row_y $start $width]
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $cursor $row_y
    $inst setPlacementStatus LOCKED
    dict lappend occupied $row_y [list $cursor [expr {$cursor + $width}]]
    set cursor [expr {$cursor + $width}]
    incr spare_count
  }

  # Repair may neither resize, remove nor use the gates. The flip-flops
  # stay free of this until the clock tree is built, which refuses fixed
  # sinks.
  foreach inst $cells {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
}

puts [format "Spares: %d clusters, %d cells, %d flip-flops" [llength $clusters] $spare_count $flop_count]

# ===========================================================================
# handoff_lef_check.tcl   LEF abstract against the DEF and pin order
# ===========================================================================

# Run with tclsh: handoff_lef_check.tcl LEF DEF PIN_ORDER. Every pin of the
# abstract must have the layer and shapes of the DEF's pin, the supply pins
# must hold exactly the DEF's M8 and M9 straps, blockages must lie on M1
# to M7 alone, and each signal pin must stand where the pin order table
# puts it.

lassign $argv lef_name def_name order_name
set failed 0
set routing_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_layers  {M8 M9}

proc verdict {name ok detail} {
  global failed
  puts [format "%s  %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failed
  }
}

proc rect {x1 y1 x2 y2} {
  format "%.3f %.3f %.3f %.3f" [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]
}

foreach name [list $lef_name $def_name $order_name] {
  if {![file readable $name]} {
    puts "FAIL  inputs         $name cannot be read"
    exit 1
  }
}

# ---------------------------------------------------------------------------
# LEF abstract
# ---------------------------------------------------------------------------

# lef_pins: name -> {direction D shapes {layer rect ...}}
set lef_pins {}
set obs_layers {}
set size ""
set section ""
set layer ""
set file [open $lef_name]
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {[regexp {^SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
    set size [list $width $height]
  } elseif {[regexp {^PIN\s+(\S+)} $line -> pin]} {
    set section pin
    dict set lef_pins $pin direction ""
    dict set lef_pins $pin shapes {}
  } elseif {$section eq "pin" && [regexp {^DIRECTION\s+(\w+)} $line -> direction]} {
    dict set lef_pins $pin direction $direction
  } elseif {[regexp {^END\s+(\S+)} $line -> ended] && $section eq "pin" && $ended eq $pin} {
    set section ""
  } elseif {$line eq "OBS"} {
    set section obs
  } elseif {$section eq "obs" && $line eq "END"} {
    set section ""
  } elseif {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
    if {$section eq "obs"} {
      dict incr obs_layers $layer 0
    }
  } elseif {[regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
    if {$section eq "pin"} {
      dict set lef_pins $pin shapes [concat [dict get $lef_pins $pin shapes] [list $layer [rect $x1 $y1 $x2 $y2]]]
    } elseif {$section eq "obs"} {
      dict incr obs_layers $layer
    }
  }
}
close $file

# ---------------------------------------------------------------------------
# DEF outline and pins
# ---------------------------------------------------------------------------

set dbu 1000.0
set die ""
set def_pins {}
set inside 0
set file [open $def_name]
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {[regexp {^UNITS DISTANCE MICRONS\s+(\d+)} $line -> units]} {
    set dbu [expr {double($units)}]
  } elseif {[regexp {^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x1 y1 x2 y2]} {
    set die [list [expr {$x1 / $dbu}] [expr {$y1 / $dbu}] [expr {$x2 / $dbu}] [expr {$y2 / $dbu}]]
  } elseif {[regexp {^PINS\s+\d+} $line]} {
    set inside 1
  } elseif {$inside && [string match "END PINS*" $line]} {
    break
  } elseif {$inside && [regexp {^-\s+(\S+)} $line -> pin]} {
    set direction ""
    regexp {DIRECTION\s+(\w+)} $line -> direction
    set shapes {}
  } elseif {$inside && [regexp {^\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> layer x1 y1 x2 y2]} {
    lappend shapes [list $layer $x1 $y1 $x2 $y2]
  } elseif {$inside && [regexp {^\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $line -> px py orientation]} {
    if {$orientation ni {N S}} {
      puts "FAIL  inputs         $pin has orientation $orientation, which this check does not turn"
      exit 1
    }
    set sign [expr {$orientation eq "N" ? 1 : -1}]
    set placed {}
    foreach shape $shapes {
      lassign $shape layer x1 y1 x2 y2
      lappend placed $layer [rect [expr {($px + $sign * $x1) / $dbu}] [expr {($py + $sign * $y1) / $dbu}] \
                                  [expr {($px + $sign * $x2) / $dbu}] [expr {($py + $sign * $y2) / $dbu}]]
    }
    dict set def_pins $pin [list direction $direction shapes $placed]
  }
}
close $file

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

if {$size eq "" || $die eq ""} {
  verdict outline 0 "no SIZE in the LEF or no DIEAREA in the DEF"
} else {
  lassign $die lx ly ux uy
  set ok [expr {$lx == 0 && $ly == 0 && abs([lindex $size 0] - $ux) < 1e-3 && abs([lindex $size 1] - $uy) < 1e-3}]
  verdict outline $ok "LEF [join $size { by }] um, DEF die [join $die { }] um"
}

# ---------------------------------------------------------------------------
# Signal and supply pins
# ---------------------------------------------------------------------------

proc by_layer {shapes layers} {
  set found {}
  foreach {layer box} $shapes {
    if {$layer in $layers} {
      dict lappend found $layer $box
    }
  }
  dict map {layer boxes} $found {lsort $boxes}
}

set faults {}
set signals 0
foreach pin [lsort [dict keys $def_pins]] {
  if {$pin in {VDD VSS}} {
    continue
  }
  incr signals
  if {![dict exists $lef_pins $pin]} {
    lappend faults "$pin missing from the LEF"
    continue
  }
  set def_shapes [lsort [lmap {layer box} [dict get $def_pins $pin shapes] {list $layer $box}]]
  set lef_shapes [lsort [lmap {layer box} [dict get $lef_pins $pin shapes] {list $layer $box}]]
  if {$def_shapes ne $lef_shapes} {
    lappend faults "$pin: LEF [join $lef_shapes {, }], DEF [join $def_shapes {, }]"
  }
  if {[dict get $lef_pins $pin direction] ne [dict get $def_pins $pin direction]} {
    lappend faults "$pin: direction [dict get $lef_pins $pin direction] in the LEF"
  }
}
foreach pin [dict keys $lef_pins] {
  if {![dict exists $def_pins $pin]} {
    lappend faults "$pin is in the LEF only"
  }
}
verdict signal_pins [expr {[llength $faults] == 0 && $signals > 0}] \
  [expr {[llength $faults] ? "[llength $faults] faults, first: [lindex $faults 0]" : "$signals pins match the DEF"}]

set faults {}
set straps 0
foreach net {VDD VSS} {
  if {![dict exists $def_pins $net] || ![dict exists $lef_pins $net]} {
    lappend faults "$net is missing from the DEF or the LEF"
    continue
  }
  set def_shapes [by_layer [dict get $def_pins $net shapes] $supply_layers]
  set lef_shapes [by_layer [dict get $lef_pins $net shapes] $supply_layers]
  foreach layer $supply_layers {
    set expected [expr {[dict exists $def_shapes $layer] ? [dict get $def_shapes $layer] : {}}]
    set written  [expr {[dict exists $lef_shapes $layer] ? [dict get $lef_shapes $layer] : {}}]
    if {[llength $expected] == 0} {
      lappend faults "$net has no $layer strap in the DEF"
    } elseif {$expected ne $written} {
      lappend faults "$net $layer: [llength $written] shapes in the LEF, [llength $expected] in the DEF"
    }
    incr straps [llength $expected]
  }
  foreach {layer box} [dict get $lef_pins $net shapes] {
    if {$layer ni $supply_layers} {
      lappend faults "$net has a pin shape on $layer"
    }
  }
}
verdict supply_pins [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? [join $faults {; }] : "VDD and VSS hold the DEF's $straps straps on [join $supply_layers { and }]"}]

# ---------------------------------------------------------------------------
# Blockages
# ---------------------------------------------------------------------------

set faults {}
foreach layer [dict keys $obs_layers] {
  if {$layer ni $routing_layers} {
    lappend faults "blockage on $layer"
  }
}
foreach layer $routing_layers {
  if {![dict exists $obs_layers $layer] || [dict get $obs_layers $layer] == 0} {
    lappend faults "no blockage on $layer"
  }
}
verdict blockages [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? [join $faults {; }] : "[tcl::mathop::+ {*}[dict values $obs_layers]] shapes on [join $routing_layers {, }] only"}]

# ---------------------------------------------------------------------------
# Pin order table
# ---------------------------------------------------------------------------

set faults {}
set listed {}
set file [open $order_name]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 8} {
    lappend faults "unread line: $line"
    continue
  }
  lassign $line order pin direction edge layer x y lane
  dict set listed $pin 1
  if {![dict exists $lef_pins $pin]} {
    lappend faults "$pin of the table is not in the LEF"
    continue
  }
  set shapes [dict get $lef_pins $pin shapes]
  if {[llength $shapes] != 2} {
    lappend faults "$pin has [expr {[llength $shapes] / 2}] shapes in the LEF"
    continue
  }
  lassign $shapes lef_layer box
  lassign $box x1 y1 x2 y2
  if {$lef_layer ne $layer || abs(($x1 + $x2) / 2 - $x) > 1e-3 || abs(($y1 + $y2) / 2 - $y) > 1e-3} {
    lappend faults "$pin: table $layer ($x, $y), LEF $lef_layer ([expr {($x1 + $x2) / 2}], [expr {($y1 + $y2) / 2}])"
  }
  if {$size ne ""} {
    set edge_found [expr {abs($y2 - [lindex $size 1]) < 1e-3 ? "north" : abs($y1) < 1e-3 ? "south" :
                          abs($x2 - [lindex $size 0]) < 1e-3 ? "east" : abs($x1) < 1e-3 ? "west" : "none"}]
    if {$edge_found ne $edge} {
      lappend faults "$pin: table edge $edge, LEF edge $edge_found"
    }
  }
}
close $file
foreach pin [dict keys $lef_pins] {
  if {$pin ni {VDD VSS} && ![dict exists $listed $pin]} {
    lappend faults "$pin is not in the table"
  }
}
verdict pin_order [expr {[llength $faults] == 0 && [dict size $listed] > 0}] \
  [expr {[llength $faults] ? "[llength $faults] faults, first: [lindex $faults 0]" : "[dict size $listed] pins where the table puts them"}]

exit [expr {$failed > 0}]

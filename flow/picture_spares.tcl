# ===========================================================================
# picture_spares.tcl   Layout picture with the spare clusters marked
# ===========================================================================

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDefUnits]
set area  [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# Spares in one colour, those that the metal-only change uses in another.
# Each cluster also gets a frame, drawn on the picture afterwards, since a
# cluster is only a few pixels wide.
set free 0
set used 0
set clusters [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set group 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && ![string match spare_*_low [$net getName]] &&
        ![string match *SDFH* [[$inst getMaster] getName]]} {
      set group 1
    }
    if {[[$iterm getMTerm] getName] eq "D" && $net ne "NULL" && ![string match spare_*_low [$net getName]]} {
      set group 1
    }
  }
  gui::highlight_inst [$inst getName] $group
  incr [expr {$group ? "used" : "free"}]
  regexp {^(spare_[0-9]+_[0-9]+)_} [$inst getName] -> prefix
  set box [$inst getBBox]
  if {[dict exists $clusters $prefix]} {
    lassign [dict get $clusters $prefix] lx ly ux uy any
  } else {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0] lx ly ux uy any
  }
  dict set clusters $prefix [list [expr {min($lx, [$box xMin])}] [expr {min($ly, [$box yMin])}] \
    [expr {max($ux, [$box xMax])}] [expr {max($uy, [$box yMax])}] [expr {$any || $group}]]
}

# Frames in the picture's pixels, 2000 wide, y downwards
set scale [expr {2000.0 / [$die xMax]}]
set height [expr {round([$die yMax] * $scale)}]
set frames [open $::env(PICTURE_FRAMES) w]
dict for {prefix box} $clusters {
  lassign $box lx ly ux uy any
  set margin 12
  puts $frames [format "stroke %s rectangle %d,%d %d,%d" [expr {$any ? "red" : "yellow"}] \
    [expr {round($lx * $scale) - $margin}] [expr {$height - round($uy * $scale) - $margin}] \
    [expr {round($ux * $scale) + $margin}] [expr {$height - round($ly * $scale) + $margin}]]
}
close $frames
puts "Picture: $free free and $used used spare cells marked"

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -width 2000 $::env(PICTURE_OUT)
exit

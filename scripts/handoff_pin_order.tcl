# ===========================================================================
# handoff_pin_order.tcl   Pin order table from a final database
# ===========================================================================

# Writes the table of every signal port to PIN_ORDER_OUT. With
# PIN_ORDER_REFERENCE set, the new table must equal that file line for
# line, which holds the revisions to one pin order.

read_db $::env(PIN_ORDER_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ---------------------------------------------------------------------------
# Ports by edge
# ---------------------------------------------------------------------------

set entries {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set boxes {}
  foreach pin [$bterm getBPins] {
    lappend boxes {*}[$pin getBoxes]
  }
  if {[llength $boxes] != 1} {
    error "handoff_pin_order: $name has [llength $boxes] pin shapes, one expected"
  }
  set box [lindex $boxes 0]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  if {[$box yMax] == [$die yMax]} {
    set edge north
    set rank 0
    set along $x
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set rank 1
    set along [expr {-$y}]
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set rank 2
    set along $x
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
    set rank 3
    set along $y
  } else {
    error "handoff_pin_order: $name is on no edge of the die"
  }
  set lane -
  if {[regexp {^(in|out)_data\[(\d+)\]$} $name -> side bit]} {
    set lane [expr {$bit / 8}]
  }
  set direction [string tolower [$bterm getIoType]]
  lappend entries [list $rank $along $name $direction $edge [[$box getTechLayer] getName] $x $y $lane]
}

# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------

# North and south run west to east, the east edge north to south and the
# west edge south to north. Lanes and the spine then read in data order.
set entries [lsort -real -index 1 [lsort -index 2 $entries]]
set entries [lsort -integer -index 0 $entries]

set lines {}
lappend lines "# ==========================================================================="
lappend lines "# pin_order   Port order of the Brambling-EHP block"
lappend lines "# ==========================================================================="
lappend lines "#"
lappend lines "# Written from the final database by scripts/handoff_pin_order.tcl (make"
lappend lines "# pin-order). Positions are the centres of the pin shapes in um, with the"
lappend lines "# die's lower left corner at the origin. Lane is the byte lane of a head"
lappend lines "# data bit."
lappend lines "#"
lappend lines [format "# %-5s %-16s %-6s %-5s %-5s %9s %9s %4s" order port dir edge layer x y lane]
set order 0
foreach entry $entries {
  lassign $entry rank along name direction edge layer x y lane
  incr order
  lappend lines [format "  %-5d %-16s %-6s %-5s %-5s %9.3f %9.3f %4s" $order $name $direction $edge $layer $x $y $lane]
}

set out [open $::env(PIN_ORDER_OUT) w]
puts $out [join $lines \n]
close $out
puts "pin order: $order ports written to $::env(PIN_ORDER_OUT)"

# ---------------------------------------------------------------------------
# Comparison with the other revision
# ---------------------------------------------------------------------------

if {[info exists ::env(PIN_ORDER_REFERENCE)] && $::env(PIN_ORDER_REFERENCE) ne ""} {
  set reference [open $::env(PIN_ORDER_REFERENCE)]
  set expected [split [string trimright [read $reference] \n] \n]
  close $reference
  set count [expr {max([llength $expected], [llength $lines])}]
  for {set index 0} {$index < $count} {incr index} {
    if {[lindex $expected $index] ne [lindex $lines $index]} {
      puts "FAIL  pin_order  line [expr {$index + 1}] differs from $::env(PIN_ORDER_REFERENCE)"
      puts "  reference: [lindex $expected $index]"
      puts "  this:      [lindex $lines $index]"
      exit 1
    }
  }
  puts "PASS  pin_order  $order ports in the same order and place as $::env(PIN_ORDER_REFERENCE)"
}

# ===========================================================================
# cts.tcl   Macro clock pins taken off before the tree
# ===========================================================================

# The tree builder gives macros a tree of their own, which reaches them
# long before the registers. Their clock pins are therefore taken off the
# clock net here, and post_cts.tcl hangs them on the register tree once it
# is built. The list is kept in ::macro_clock_pins for that script, which
# runs in the same session.

# M5 is where the trunks run. The platform's clock wire figure is about
# two and a half times its resistance.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Net names apart from instance names
# ---------------------------------------------------------------------------

# Verilog readers refuse a net that has the name of an instance, as the
# nets of the scan_en tree do. Such a net gets a suffix.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename "${name}_net"
    incr renamed
  }
}
puts "Nets renamed apart from instances: $renamed"

# ---------------------------------------------------------------------------
# Spare cells free for the tree
# ---------------------------------------------------------------------------

# The tree builder keeps its cells clear of fixed ones, and the fixed
# spare clusters cost the tree 360 more buffers and 7 ps of insertion.
# They are freed here and fixed again at their places in post_cts.tcl.
set ::spare_places {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend ::spare_places [$inst getName] [$inst getLocation] [$inst getOrient]
    $inst setPlacementStatus PLACED
  }
}
puts "Spare cells freed for the tree: [expr {[llength $::spare_places] / 3}]"

# ---------------------------------------------------------------------------
# Macro clock pins
# ---------------------------------------------------------------------------

set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {![$iterm isInputSignal] || ![sta::is_clock [get_pins $name]]} {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
if {[llength $::macro_clock_pins] != 22} {
  error "cts: found [llength $::macro_clock_pins] macro clock pins, expected 22 (6 tables and 8 two-port macros)"
}
puts "Macro clock pins off the clock net: [llength $::macro_clock_pins]"

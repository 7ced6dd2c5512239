# ===========================================================================
# cts_lp.tcl   Power recovery revision: macro clocks and their gates off
#              the clock net before the tree
# ===========================================================================

# The power recovery revision clocks each table through a gate of its own
# and the head buffer's write and read ports through one gate each. The
# base revision's step (cts.tcl) runs first: it takes the 22 macro clock
# pins off their nets, which are now the gates' outputs, and keeps them in
# ::macro_clock_pins. The eight gates' clock inputs come off the clock net
# here as well, so that the tree builder neither balances them as sinks
# nor builds below them. post_cts_lp.tcl taps each gate from the built
# tree and hangs its macros on it through buffers.

source [file join [file dirname [info script]] cts.tcl]

set block [ord::get_db_block]
set ::macro_clock_gates [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "cts_lp: $inst_name/$pin_name was on $net_name, which does not exist"
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    error "cts_lp: $inst_name/$pin_name is not driven by a clock gate (net $net_name)"
  }
  set gate [$driver getInst]
  dict lappend ::macro_clock_gates [$gate getName] [list $inst_name $pin_name]
}
if {[dict size $::macro_clock_gates] != 8} {
  error "cts_lp: the 22 macro clock pins hang on [dict size $::macro_clock_gates] gates, expected 8 (6 tables, head buffer write and read)"
}

set ::macro_gate_clocks {}
dict for {gate_name pins} $::macro_clock_gates {
  set gate [$block findInst $gate_name]
  set clock_pin [$gate findITerm CLK]
  lappend ::macro_gate_clocks [list $gate_name [[$clock_pin getNet] getName]]
  $clock_pin disconnect
  puts [format "Macro clock gate off the clock net: %-45s %d macro clock pins" $gate_name [llength $pins]]
}

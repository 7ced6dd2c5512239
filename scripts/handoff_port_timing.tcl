# ===========================================================================
# handoff_port_timing.tcl   Port arcs of the flat layout or a view
# ===========================================================================

# PORT_SIDE flat times the routed database with its SPEF and the views'
# constraints. PORT_SIDE view times the Liberty view as one cell under a
# top that only wires its ports through, with the neighbours' constraints.
# Both put a zero delay on the sampled ports, so that each line gives the
# port's arc as a top would see it: setup as period less slack, hold as
# the negative hold slack, and the late and early clock to output.

set side $::env(PORT_SIDE)
set out  $::env(PORT_OUT)

# ---------------------------------------------------------------------------
# Sampled ports
# ---------------------------------------------------------------------------

# Lanes 0, 31, 32 and 63 carry bytes 0 to 7, 248 to 255, 256 to 263 and
# 504 to 511 of the beat.
set inputs  {in_data[0] in_data[255] in_data[256] in_data[511] in_valid in_start}
set outputs {out_data[0] out_data[255] out_data[256] out_data[511] out_valid out_verdict[0] out_verdict[31]}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

foreach lib $::env(PORT_LIBS) {
  read_liberty $lib
}

switch $side {
  flat {
    read_db $::env(PORT_DB)
    set ::clock_tree_built 1
    read_sdc $::env(PORT_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(PORT_SPEF)
  }
  view {
    # The top repeats the block's port declarations from its netlist.
    set netlist [open $::env(PORT_NETLIST)]
    set declarations {}
    set names {}
    while {[gets $netlist line] >= 0} {
      if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
        lappend declarations "  $direction $range$name;"
        lappend names $name
      }
    }
    close $netlist
    if {[llength $names] == 0} {
      error "handoff_port_timing: no ports found in $::env(PORT_NETLIST)"
    }
    set top [file join [file dirname $out] view_top.v]
    set file [open $top w]
    puts $file "module view_top ([join $names {, }]);"
    puts $file [join $declarations \n]
    puts $file "  brambling u_block ([join [lmap name $names {string cat ".$name" "($name)"}] {, }]);"
    puts $file "endmodule"
    close $file
    read_liberty $::env(PORT_VIEW)
    read_verilog $top
    link_design view_top
    set ::brambling_mode func
    read_sdc $::env(PORT_SDC)

    # The view's clock tree arcs count only on a propagated clock, as in
    # a top whose tree is built.
    set_propagated_clock [all_clocks]
  }
  default {
    error "handoff_port_timing: PORT_SIDE is $side, not flat or view"
  }
}

# ---------------------------------------------------------------------------
# Arcs
# ---------------------------------------------------------------------------

set clock  [get_clocks clk]
set period [get_property $clock period]
set_input_delay  0 -clock clk [get_ports $inputs]
set_output_delay 0 -clock clk [get_ports $outputs]

# Worst path end from or to a port, or nothing
proc worst_path {direction port delay} {
  set ends [find_timing_paths $direction [get_ports $port] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  return [lindex $ends 0]
}

set table [open $out w]
foreach port $inputs {
  foreach {delay arc} {max setup min hold} {
    set end [worst_path -from $port $delay]
    if {$end eq ""} {
      puts $table [format "%-16s %-6s %s" $port $arc none]
      continue
    }
    set slack [get_property $end slack]
    set value [expr {$arc eq "setup" ? $period - $slack : -$slack}]
    puts $table [format "%-16s %-6s %9.2f  %s" $port $arc $value [get_full_name [get_property $end endpoint]]]
  }
}
foreach port $outputs {
  foreach {delay arc} {max late min early} {
    set end [worst_path -to $port $delay]
    if {$end eq ""} {
      puts $table [format "%-16s %-6s %s" $port $arc none]
      continue
    }
    set value [get_property $end arrival]
    puts $table [format "%-16s %-6s %9.2f  %s" $port $arc $value [get_full_name [get_property $end startpoint]]]
  }
}

# ---------------------------------------------------------------------------
# Reference register
# ---------------------------------------------------------------------------

# Sign-off counts the port budgets from the clock at one register's clock
# pin. With PORT_REFERENCE set, the flat side adds that pin's late and
# early clock arrival, which a top adds to the view's budgets.
if {$side eq "flat" && [info exists ::env(PORT_REFERENCE)]} {
  set reference [get_pins -quiet $::env(PORT_REFERENCE)]
  if {[llength $reference] != 1} {
    error "handoff_port_timing: no pin $::env(PORT_REFERENCE)"
  }
  set vertex [lindex [$reference vertices] 0]
  foreach {delay arc} {max late min early} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $delay]
    if {$path eq "" || $path eq "NULL"} {
      error "handoff_port_timing: no clock reaches $::env(PORT_REFERENCE)"
    }
    puts $table [format "%-16s %-6s %9.2f  %s" reference $arc [get_property $path arrival] $::env(PORT_REFERENCE)]
  }
}
close $table

# ===========================================================================
# handoff_port_arcs.tcl   Port slacks of the flat layout or a view
# ===========================================================================

# PORT_SIDE flat times a routed database with a SPEF and the mode's own
# constraints less their port budgets. PORT_SIDE view times the Liberty
# view as one cell under a top that only wires its ports through, with
# the neighbours' constraints of the mode.
#
# Both sides then time every port with zero input and output delays and
# the clock port driven as the sign-off drives it, and write the slack of
# each port, check and edge. A view arc is optimistic by the amount that
# its zero-delay slack exceeds the flat one.

set side  $::env(PORT_SIDE)
set mode  $::env(PORT_MODE)
set out   $::env(PORT_OUT)
set clock_name [dict get {func clk shift scan_clk capture scan_clk} $mode]

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

foreach lib $::env(PORT_LIBS) {
  read_liberty $lib
}

switch $side {
  flat {
    read_db $::env(PORT_DB)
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
      error "handoff_port_arcs: no ports found in $::env(PORT_NETLIST)"
    }
    set top [file join [file dirname $out] view_top.v]
    set file [open $top w]
    puts $file "module view_top ([join $names {, }]);"
    puts $file [join $declarations \n]
    puts $file "  brambling u_block ([join [lmap name $names {string cat ".$name" "($name)"}] {, }]);"
    puts $file "endmodule"
    close $file
    read_liberty $::env(PORT_VIEW)

    # The timer links a netlist only against a technology, so the kit's
    # and the block's LEF are read as well.
    foreach lef $::env(PORT_LEFS) {
      read_lef $lef
    }
    read_verilog $top
    link_design view_top
    set ::brambling_mode $mode
    read_sdc $::env(PORT_SDC)

    # The view's clock tree arcs count only on a propagated clock, as in
    # a top whose tree is built.
    set_propagated_clock [all_clocks]
  }
  default {
    error "handoff_port_arcs: PORT_SIDE is $side, not flat or view"
  }
}

# Early and late derates apply on chip, as in the sign-off's timing.
if {[info commands sta::set_analysis_type_cmd] ne ""} {
  sta::set_analysis_type_cmd on_chip_variation
} else {
  set_operating_conditions -analysis_type on_chip_variation
}

set clock [get_clocks $clock_name]
if {[llength $clock] != 1} {
  error "handoff_port_arcs: no clock $clock_name in mode $mode"
}
set period [get_property $clock period]
set clock_ports  [get_ports {clk scan_clk}]
set data_inputs  {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk scan_clk}} {
    lappend data_inputs $port
  }
}
set data_outputs [all_outputs]
set table [open $out w]
puts $table [format "mode %s clock %s period %.3f" $mode $clock_name $period]
foreach port $clock_ports {
  puts $table [format "clock %s" [get_full_name $port]]
}

# Slack of each port, check and edge, or INF where no path is timed. A
# port held by case analysis is written as a constant.
proc write_slacks {table kind} {
  foreach port [concat $::data_inputs $::data_outputs] {
    set name [get_full_name $port]
    set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} {
      puts $table [format "constant %-18s %s" $name $value]
      continue
    }
    foreach {check property} {setup slack_max hold slack_min} {
      foreach edge {rise fall} {
        set slack [get_property $port ${property}_$edge]
        if {![string is double -strict $slack] || abs($slack) > 1e20} {
          set slack INF
        } else {
          set slack [format %.3f $slack]
        }
        puts $table [format "%-5s %-18s %-5s %-4s %s" $kind $name $check $edge $slack]
      }
    }
  }
}

# ---------------------------------------------------------------------------
# Zero-delay slacks
# ---------------------------------------------------------------------------

# The sign-off drives every input, the clock port included, with this
# cell. The views' arcs depend on the clock port's slew, so the view is
# timed with the same driver.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports $clock_name]

set_input_delay  0 -clock $clock $data_inputs
set_output_delay 0 -clock $clock $data_outputs
write_slacks $table zero

puts $table end
close $table

# ===========================================================================
# meco_moved_arc.tcl   Liberty view with two arcs moved
# ===========================================================================

# Run with tclsh: meco_moved_arc.tcl IN_LIB OUT_LIB. The setup arc of
# in_data[0] is raised by 2 ps, which the comparison with the base must
# refuse, and the late clock to output arc of out_verdict[31] by 5 ps,
# which it must list and allow.

lassign $argv in_name out_name

proc raise_values {line offset} {
  set raised ""
  set rest $line
  while {[regexp -indices {\"([^\"]*)\"} $rest -> inner]} {
    lassign $inner first last
    append raised [string range $rest 0 [expr {$first - 1}]]
    append raised [join [lmap number [split [string range $rest $first $last] ,] {format %.2f [expr {$number + $offset}]}] ,]
    set rest [string range $rest [expr {$last + 1}] end]
  }
  return "$raised$rest"
}

set in [open $in_name]
set out [open $out_name w]
set pin ""
set type ""
set early 0
set offset 0
set raised {}
while {[gets $in line] >= 0} {
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
  } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
    set type ""
    set early 0
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
  } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
    set early 1
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(} $line]} {
    if {$pin eq "in_data\[0\]" && $type eq "setup_rising"} {
      set offset 2.0
    } elseif {$pin eq "out_verdict\[31\]" && $type eq "rising_edge" && !$early} {
      set offset 5.0
    } else {
      set offset 0
    }
    if {$offset} {
      lappend raised $pin
    }
  } elseif {$offset && [regexp {^\s*\}} $line]} {
    set offset 0
  } elseif {$offset} {
    set line [raise_values $line $offset]
  }
  puts $out $line
}
close $in
close $out
if {[llength [lsearch -all -exact $raised "in_data\[0\]"]] != 2 || [llength [lsearch -all -exact $raised "out_verdict\[31\]"]] != 2} {
  puts stderr "meco_moved_arc: expected two tables each of in_data\[0\] and out_verdict\[31\] in $in_name, raised: $raised"
  exit 1
}
puts "meco_moved_arc: setup of in_data\[0\] raised by 2 ps, clock to out_verdict\[31\] by 5 ps"

# ===========================================================================
# optimistic_view.tcl   A Liberty view made optimistic on purpose
# ===========================================================================

# Run with tclsh: optimistic_view.tcl IN_LIB OUT_LIB. The hold tables of
# in_data[0] are lowered by 12 ps, and the late clock to output tables of
# out_data[0] by 12 ps, more than the views' margins, which makes both
# ports optimistic.

lassign $argv in_name out_name

proc lower_values {line offset} {
  set lowered ""
  set rest $line
  while {[regexp -indices {\"([^\"]*)\"} $rest -> inner]} {
    lassign $inner first last
    append lowered [string range $rest 0 [expr {$first - 1}]]
    append lowered [join [lmap number [split [string range $rest $first $last] ,] {format %.2f [expr {$number - $offset}]}] ,]
    set rest [string range $rest [expr {$last + 1}] end]
  }
  return "$lowered$rest"
}

set in [open $in_name]
set out [open $out_name w]
set pin ""
set type ""
set early 0
set lowering 0
set lowered 0
while {[gets $in line] >= 0} {
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
  } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
    set type ""
    set early 0
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
  } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
    set early 1
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(} $line]} {
    set lowering [expr {($pin eq "in_data\[0\]" && [string match hold_* $type])
                        || ($pin eq "out_data\[0\]" && $type eq "rising_edge" && !$early)}]
    incr lowered $lowering
  } elseif {$lowering && [regexp {^\s*\}} $line]} {
    set lowering 0
  } elseif {$lowering} {
    set line [lower_values $line 12.0]
  }
  puts $out $line
}
close $in
close $out
if {$lowered < 3} {
  puts stderr "optimistic_view: only $lowered tables of in_data\[0\] and out_data\[0\] found in $in_name"
  exit 1
}
puts "optimistic_view: $lowered tables lowered by 12 ps"

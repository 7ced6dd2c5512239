# ===========================================================================
# handoff_liberty_check.tcl   Liberty views against flat port timing
# ===========================================================================

# Run with tclsh: handoff_liberty_check.tcl LIMIT_PS OUT CORNER FLAT VIEW
# [CORNER FLAT VIEW ...]. FLAT and VIEW are the tables of
# handoff_port_timing.tcl for one corner. Every sampled arc of the view
# must lie within LIMIT_PS of flat timing.

set argv [lassign $argv limit out_name]
if {[llength $argv] == 0 || [llength $argv] % 3 != 0} {
  puts "FAIL  liberty_flat  expected CORNER FLAT VIEW triples, got: $argv"
  exit 1
}

proc read_table {name} {
  set table {}
  set file [open $name]
  while {[gets $file line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    lassign $line port arc value register
    dict set table "$port $arc" [list $value $register]
  }
  close $file
  return $table
}

set faults {}
set rows {}
set compared 0
foreach {corner flat_name view_name} $argv {
  foreach name [list $flat_name $view_name] {
    if {![file readable $name]} {
      lappend faults "$corner: $name is missing"
    }
  }
  if {![file readable $flat_name] || ![file readable $view_name]} {
    continue
  }
  set flat [read_table $flat_name]
  set view [read_table $view_name]
  if {[dict size $flat] == 0} {
    lappend faults "$corner: $flat_name holds no arc"
  }
  foreach key [lsort -unique [concat [dict keys $flat] [dict keys $view]]] {
    lassign $key port arc
    if {![dict exists $flat $key] || ![dict exists $view $key]} {
      lappend faults "$corner $port $arc: in one table only"
      continue
    }
    lassign [dict get $flat $key] flat_value register
    set view_value [lindex [dict get $view $key] 0]
    if {![string is double -strict $flat_value] || ![string is double -strict $view_value]} {
      lappend faults "$corner $port $arc: no path (flat $flat_value, view $view_value)"
      continue
    }
    set difference [expr {$view_value - $flat_value}]
    lappend rows [format "%-4s %-16s %-6s %9.1f %9.1f %7.1f  %s" $corner $port $arc $view_value $flat_value $difference $register]
    incr compared
    if {abs($difference) > $limit} {
      lappend faults [format "%s %s %s: view %.1f, flat %.1f ps" $corner $port $arc $view_value $flat_value]
    }
  }
}

set out [open $out_name w]
puts $out [format "%-4s %-16s %-6s %9s %9s %7s  %s" corner port arc view_ps flat_ps diff register]
puts $out [join $rows \n]
close $out

if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] {
    puts "  $fault"
  }
  puts "FAIL  liberty_flat  [llength $faults] of $compared arcs off by more than $limit ps or not timed"
  exit 1
}
puts "PASS  liberty_flat  $compared arcs within $limit ps of flat timing, [expr {[llength $argv] / 3}] corners"

# ===========================================================================
# clock_arrival_match.tcl   Port register clock arrival equal to the base's
# ===========================================================================

# Usage: tclsh clock_arrival_match.tcl CLOCK_REPORT BASE_CLOCK_REPORT LIMIT_PS
# The port_mean column of every corner of the base's clock report must be
# in the revision's, within LIMIT_PS.

proc fail {text} {
  puts "FAIL  port_clock_match  $text"
  exit 1
}

proc port_means {path} {
  if {[catch {open $path} channel]} {
    fail "cannot read $path"
  }
  set header {}
  set means [dict create]
  foreach line [split [read $channel] \n] {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "corner"} {
      set header $words
      set column [lsearch -exact $header port_mean]
      if {$column < 0} {
        fail "no port_mean column in $path"
      }
      continue
    }
    if {[llength $header] && [llength $words] == [llength $header] && [lindex $words 0] in {slow fast typical}} {
      set value [lindex $words $column]
      if {![string is double -strict $value]} {
        fail "unread port_mean '$value' in $path"
      }
      dict set means [lindex $words 0] $value
    }
  }
  close $channel
  if {[dict size $means] == 0} {
    fail "no corner rows in $path"
  }
  return $means
}

lassign $argv report base_report limit
if {![string is double -strict $limit]} {
  fail "usage: clock_arrival_match.tcl CLOCK_REPORT BASE_CLOCK_REPORT LIMIT_PS"
}
set means [port_means $report]
set base_means [port_means $base_report]

# The reports print tenths of a ps, so the difference is compared in
# whole tenths. A float difference such as 317.1 - 317.0 would come out
# just above 0.1.
set limit_tenths [expr {round($limit * 10)}]
set failed 0
puts [format "%-8s %12s %12s %10s" corner revision_ps base_ps delta_ps]
dict for {corner base_mean} $base_means {
  if {![dict exists $means $corner]} {
    fail "no $corner row in $report"
  }
  set mean [dict get $means $corner]
  set delta_tenths [expr {round($mean * 10) - round($base_mean * 10)}]
  puts [format "%-8s %12.1f %12.1f %+10.1f" $corner $mean $base_mean [expr {$delta_tenths / 10.0}]]
  if {abs($delta_tenths) > $limit_tenths} {
    incr failed
  }
}
set corners [dict size $base_means]
if {$failed} {
  puts "FAIL  port_clock_match  $failed of $corners corners more than $limit ps from the base's"
  exit 1
}
puts "PASS  port_clock_match  within $limit ps of the base's at all $corners corners"

# ===========================================================================
# clock_arrival_compare.tcl   Port register clock arrival against the base
# ===========================================================================

# Usage: tclsh clock_arrival_compare.tcl CLOCK_REPORT BASE_CLOCK_REPORT LIMIT_PS
# The mean clock arrival at the port registers (port_mean of the clock
# report of the final layout) must stay within LIMIT_PS of the base
# revision's at the slow and at the fast corner, because the neighbours'
# port budgets count from it.

proc fail {text} {
  puts "FAIL  port_clock_arrival  $text"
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
      continue
    }
    if {[llength $header] && [llength $words] == [llength $header] && [lindex $words 0] in {slow fast typical}} {
      set value [lindex $words [lsearch -exact $header port_mean]]
      if {![string is double -strict $value]} {
        fail "unread port_mean '$value' in $path"
      }
      dict set means [lindex $words 0] $value
    }
  }
  close $channel
  if {[lsearch -exact $header port_mean] < 0} {
    fail "no port_mean column in $path"
  }
  return $means
}

lassign $argv report base_report limit
if {![string is double -strict $limit]} {
  fail "usage: clock_arrival_compare.tcl CLOCK_REPORT BASE_CLOCK_REPORT LIMIT_PS"
}
set means [port_means $report]
set base_means [port_means $base_report]

set failed 0
puts [format "%-8s %12s %12s %10s" corner level_ps base_ps delta_ps]
foreach corner {slow fast} {
  if {![dict exists $means $corner] || ![dict exists $base_means $corner]} {
    fail "no $corner row in $report or $base_report"
  }
  set delta [expr {[dict get $means $corner] - [dict get $base_means $corner]}]
  puts [format "%-8s %12.1f %12.1f %+10.1f" $corner [dict get $means $corner] [dict get $base_means $corner] $delta]
  if {abs($delta) > $limit} {
    incr failed
  }
}
if {$failed} {
  puts "FAIL  port_clock_arrival  $failed of 2 corners more than $limit ps from the base's"
  exit 1
}
puts "PASS  port_clock_arrival  within $limit ps of the base's at slow and fast"

# ===========================================================================
# clock_arrival_release.tcl   Port register clock arrival against a release
# ===========================================================================

# Usage: tclsh clock_arrival_release.tcl LIMIT_PS SLOW_PS FAST_PS LEVEL REPORT ...
# Each level's mean clock arrival at the port registers (port_mean of the
# clock report of its final layout) must stay within LIMIT_PS of the
# released figures at the slow and at the fast corner. A missing or
# unread report fails its level.

set failed 0

proc line {ok level corner detail} {
  global failed
  puts [format "%s  port_clock_arrival  %-15s %-5s %s" [expr {$ok ? "PASS" : "FAIL"}] $level $corner $detail]
  if {!$ok} {
    incr failed
  }
}

# Returns the port_mean of each corner row, or an error
proc port_means {path} {
  if {[catch {open $path} channel]} {
    error "no report $path"
  }
  set header {}
  set means [dict create]
  foreach text [split [read $channel] \n] {
    set words [regexp -all -inline {\S+} $text]
    if {[lindex $words 0] eq "corner"} {
      set header $words
      continue
    }
    if {[llength $header] && [llength $words] == [llength $header] && [lindex $words 0] in {slow fast typical}} {
      set value [lindex $words [lsearch -exact $header port_mean]]
      if {![string is double -strict $value]} {
        close $channel
        error "unread port_mean '$value' in $path"
      }
      dict set means [lindex $words 0] $value
    }
  }
  close $channel
  if {[lsearch -exact $header port_mean] < 0} {
    error "no port_mean column in $path"
  }
  return $means
}

set levels [lassign $argv limit slow fast]
if {![string is double -strict $limit] || ![string is double -strict $slow] || ![string is double -strict $fast]
    || [llength $levels] == 0 || [llength $levels] % 2} {
  puts "FAIL  port_clock_arrival  usage: clock_arrival_release.tcl LIMIT_PS SLOW_PS FAST_PS LEVEL REPORT ..."
  exit 1
}
set release [dict create slow $slow fast $fast]

foreach {level report} $levels {
  if {[catch {port_means $report} means]} {
    line 0 $level - $means
    continue
  }
  foreach corner {slow fast} {
    if {![dict exists $means $corner]} {
      line 0 $level $corner "no $corner row in $report"
      continue
    }
    set delta [expr {[dict get $means $corner] - [dict get $release $corner]}]
    line [expr {abs($delta) <= $limit}] $level $corner [format "%6.1f ps, released %6.1f ps, %+5.1f ps, limit %s ps" \
      [dict get $means $corner] [dict get $release $corner] $delta $limit]
  }
}

set count [expr {[llength $levels] / 2}]
if {$failed} {
  puts "CLOCK-ARRIVAL FAIL: $failed lines of $count levels missed or unread"
  exit 1
}
puts "CLOCK-ARRIVAL PASS: $count levels within $limit ps of the released figures at slow and fast"

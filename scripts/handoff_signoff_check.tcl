# ===========================================================================
# handoff_signoff_check.tcl   Liberty views against sign-off port slack
# ===========================================================================

# Run with tclsh: handoff_signoff_check.tcl LIMIT_PS OUT SDC EXPLAINED
# CORNER VIEW OWN FLAT STA [CORNER VIEW OWN FLAT STA ...]. VIEW, OWN and
# FLAT are tables of handoff_port_timing.tcl: the view, and flat timing
# with the views' SPEF and with sign-off's SPEF, both with the reference
# register's clock arrival. STA is the sign-off run's table of slacks.
# EXPLAINED holds CORNER/PORT/ARC/BOUND_PS patterns of differences with a
# written cause.

set argv [lassign $argv limit out_name sdc_name explained]
if {[llength $argv] == 0 || [llength $argv] % 5 != 0} {
  puts "FAIL  signoff_ports  expected CORNER VIEW OWN FLAT STA groups, got: $argv"
  exit 1
}

set faults {}

# ---------------------------------------------------------------------------
# Budgets of the neighbours' constraints
# ---------------------------------------------------------------------------

set budget {}
if {[catch {open $sdc_name} sdc]} {
  puts "FAIL  signoff_ports  $sdc_name is missing"
  exit 1
}
set text [read $sdc]
close $sdc
regexp {create_clock\s+-name\s+clk\s+-period\s+([0-9.]+)} $text -> period
regexp {set_clock_uncertainty\s+-setup\s+([0-9.]+)} $text -> setup_uncertainty
regexp {set_clock_uncertainty\s+-hold\s+([0-9.]+)} $text -> hold_uncertainty
if {[regexp {\n\s*func\s*\{([^\}]*)\}} $text -> func]} {
  regexp {set\s+input_budget\s+([0-9.]+)} $func -> input_budget
  regexp {set\s+output_budget\s+([0-9.]+)} $func -> output_budget
}
regexp {set_input_delay\s+-clock\s+\$port_clock\s+-min\s+([0-9.]+)\s+\$head_in} $text -> input_minimum
regexp {set_output_delay\s+-clock\s+\$port_clock\s+-min\s+([0-9.]+)\s+\$head_out} $text -> output_minimum
foreach name {period setup_uncertainty hold_uncertainty input_budget output_budget input_minimum output_minimum} {
  if {![info exists $name]} {
    puts "FAIL  signoff_ports  no $name found in $sdc_name"
    exit 1
  }
}

# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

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

# Sign-off keeps one path for every endpoint. An input's slack is the
# worst of the endpoints whose path starts at it, an output's is its own.
proc read_signoff {name ports} {
  set slacks {}
  set ended 0
  set file [open $name]
  while {[gets $file line] >= 0} {
    if {$line eq "end"} {
      set ended 1
    }
    if {![string match "slack\t*" $line]} {
      continue
    }
    lassign [split $line \t] - side role top value endpoint startpoint
    if {![string is double -strict $value]} {
      error "unparsed line in $name: $line"
    }
    set arc [expr {$side eq "max" ? "setup" : "hold"}]
    if {$top == 1 && [dict exists $ports $endpoint]} {
      set port $endpoint
    } elseif {$top == 0 && [dict exists $ports $startpoint]} {
      set port $startpoint
    } else {
      continue
    }
    set slack [expr {$value * 1000.0}]
    if {![dict exists $slacks "$port $arc"] || $slack < [lindex [dict get $slacks "$port $arc"] 0]} {
      dict set slacks "$port $arc" [list $slack $endpoint]
    }
  }
  close $file

  # A run cut short leaves the table without its last line.
  if {!$ended} {
    error "$name has no end line"
  }
  return $slacks
}

proc value {table key} {
  if {![dict exists $table $key]} {
    return ""
  }
  set value [lindex [dict get $table $key] 0]
  return [expr {[string is double -strict $value] ? $value : ""}]
}

# Slack of one port with the budgets counted from the reference register
proc port_slack {table references port arc} {
  upvar #0 period period setup_uncertainty setup_uncertainty hold_uncertainty hold_uncertainty \
    input_budget input_budget output_budget output_budget input_minimum input_minimum output_minimum output_minimum
  set late  [value $references "reference late"]
  set early [value $references "reference early"]
  switch $arc {
    setup {set timing [value $table "$port setup"]}
    hold  {set timing [value $table "$port hold"]}
    late  {set timing [value $table "$port late"]}
    early {set timing [value $table "$port early"]}
  }
  if {$late eq "" || $early eq "" || $timing eq ""} {
    return ""
  }
  switch $arc {
    setup {return [expr {$period - $input_budget - $late - $timing}]}
    hold  {return [expr {$early + $input_minimum - $timing}]}
    late  {return [expr {$period - $setup_uncertainty - $output_budget + $late - $timing}]}
    early {return [expr {$timing - $early - $hold_uncertainty + $output_minimum}]}
  }
}

proc explained {corner port check difference} {
  foreach entry $::explained {
    lassign [split $entry /] corner_pattern port_pattern check_pattern bound
    if {[string match $corner_pattern $corner] && [string match $port_pattern $port]
        && [string match $check_pattern $check] && abs($difference) <= $bound} {
      return 1
    }
  }
  return 0
}

# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

set rows {}
set compared 0
set excused 0
foreach {corner view_name own_name flat_name sta_name} $argv {
  set missing 0
  foreach name [list $view_name $own_name $flat_name $sta_name] {
    if {![file readable $name]} {
      lappend faults "$corner: $name is missing"
      set missing 1
    }
  }
  if {$missing} {
    continue
  }
  set view [read_table $view_name]
  set own  [read_table $own_name]
  set flat [read_table $flat_name]
  set ports {}
  foreach key [dict keys $view] {
    dict set ports [lindex $key 0] 1
  }
  if {[dict size $ports] == 0} {
    lappend faults "$corner: $view_name holds no port"
    continue
  }
  if {[catch {read_signoff $sta_name $ports} signoff]} {
    lappend faults "$corner: $signoff"
    continue
  }

  foreach key [dict keys $view] {
    lassign $key port arc
    set check [dict get {setup setup hold hold late setup early hold} $arc]
    set view_slack [port_slack $view $own $port $arc]
    set flat_slack [port_slack $flat $flat $port $arc]
    set signoff_slack [value $signoff "$port $check"]
    if {$view_slack eq "" || $flat_slack eq "" || $signoff_slack eq ""} {
      lappend faults "$corner $port $check: not timed (view '$view_slack', flat '$flat_slack', sign-off '$signoff_slack')"
      continue
    }
    set difference [expr {$view_slack - $signoff_slack}]
    set extraction [expr {$view_slack - $flat_slack}]
    set note ""
    if {abs($difference) > $limit} {
      if {[explained $corner $port $check $difference]} {
        set note explained
        incr excused
      } else {
        set note FAIL
        lappend faults [format "%s %s %s: view %.1f, sign-off %.1f ps" $corner $port $check $view_slack $signoff_slack]
      }
    }
    lappend rows [format "%-4s %-16s %-6s %9.1f %9.1f %9.1f %7.1f %7.1f  %-9s %s" $corner $port $check \
      $view_slack $flat_slack $signoff_slack $difference $extraction $note [lindex [dict get $signoff "$port $check"] 1]]
    incr compared
  }
}

set out [open $out_name w]
puts $out [format "%-4s %-16s %-6s %9s %9s %9s %7s %7s  %-9s %s" corner port check view_ps flat_ps signoff_ps diff spef note signoff_endpoint]
puts $out [join $rows \n]
close $out

if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] {
    puts "  $fault"
  }
  puts "FAIL  signoff_ports  [llength $faults] of $compared checks off by more than $limit ps without a cause, or not timed"
  exit 1
}
puts "PASS  signoff_ports  $compared checks within $limit ps of sign-off or explained ($excused explained)"

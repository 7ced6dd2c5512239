# ===========================================================================
# handoff_view_check.tcl   Liberty views against flat port timing
# ===========================================================================

# Run with tclsh: handoff_view_check.tcl LIMIT_PS NOTE_PS OUT MODE CORNER
# VIEW FLAT OWN STA [...]. VIEW and FLAT are tables of
# handoff_port_arcs.tcl, the view and the reference flat timing. OWN is
# the layout tool's flat timing with the views' own parasitics, from
# which the model was written, or - where FLAT is that timing. STA is
# the sign-off run's table of slacks for the mode and corner, or -.
#
# Every port, check and edge of the view may be at most LIMIT_PS
# optimistic. Pessimism above NOTE_PS is printed with its cause, split
# into the difference between the two timers (OWN against FLAT) and the
# model's own (VIEW against OWN), which holds the view's margin.

set argv [lassign $argv limit note_limit out_name]
if {[llength $argv] == 0 || [llength $argv] % 6 != 0} {
  puts "FAIL  view_ports  expected MODE CORNER VIEW FLAT OWN STA groups, got: $argv"
  exit 1
}

# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

proc read_table {name} {
  set table [dict create clocks {} slacks {} ports {} constants {}]
  set file [open $name]
  set ended 0
  while {[gets $file line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      mode {
        lassign $words - mode - clock - period
        dict set table mode $mode
        dict set table clock $clock
        dict set table period $period
      }
      clock {
        dict lappend table clocks [lindex $words 1]
      }
      zero {
        lassign $words kind port check edge slack
        if {[llength $words] != 5 || ($slack ne "INF" && ![string is double -strict $slack])} {
          error "unparsed line in $name: $line"
        }
        dict set table slacks "$kind $port $check $edge" $slack
        dict set table ports $port 1
      }
      constant {
        lassign $words - port value
        if {[llength $words] != 3 || $value ni {0 1}} {
          error "unparsed line in $name: $line"
        }
        dict set table constants $port $value
        dict set table ports $port 1
      }
      end {
        set ended 1
      }
      default {
        error "unparsed line in $name: $line"
      }
    }
  }
  close $file

  # A session cut short leaves the table without its last line.
  if {!$ended} {
    error "$name has no end line"
  }
  return $table
}

# The ports and checks that sign-off's table lists: an output as the
# endpoint, an input as the start of an endpoint's worst path.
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
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    if {$top == 1 && [dict exists $ports $endpoint]} {
      set port $endpoint
    } elseif {$top == 0 && [dict exists $ports $startpoint]} {
      set port $startpoint
    } else {
      continue
    }
    set slack [expr {$value * 1000.0}]
    if {![dict exists $slacks "$port $check"] || $slack < [dict get $slacks "$port $check"]} {
      dict set slacks "$port $check" $slack
    }
  }
  close $file
  if {!$ended} {
    error "$name has no end line"
  }
  return $slacks
}

# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

set faults {}
set rows {}
set summary {}
set compared 0
set ports_seen {}
foreach {mode corner view_name flat_name own_name sta_name} $argv {
  set missing 0
  foreach name [concat $view_name $flat_name [lsearch -all -inline -not -exact [list $own_name $sta_name] -]] {
    if {![file readable $name]} {
      lappend faults "$mode $corner: $name is missing"
      set missing 1
    }
  }
  if {$missing} {
    continue
  }
  set unread ""
  foreach kind {view flat own} name [list $view_name $flat_name $own_name] {
    if {$name eq "-"} {
      set $kind ""
    } elseif {[catch {read_table $name} $kind]} {
      set unread [set $kind]
    }
  }
  if {$unread ne ""} {
    lappend faults "$mode $corner: $unread"
    continue
  }
  set tables [list $view $flat]
  set names [list $view_name $flat_name]
  if {$own ne ""} {
    lappend tables $own
    lappend names $own_name
  }
  foreach table $tables name $names {
    if {[dict get $table mode] ne $mode} {
      lappend faults "$mode $corner: $name was timed in mode [dict get $table mode]"
    }
  }

  # The same ports on both sides
  set ports [dict get $flat ports]
  if {[dict size $ports] == 0} {
    lappend faults "$mode $corner: $flat_name holds no port"
    continue
  }
  foreach port [dict keys [dict get $view ports]] {
    if {![dict exists $ports $port]} {
      lappend faults "$mode $corner $port: in the view only"
    }
  }
  foreach port [concat [dict get $flat clocks] [dict keys $ports]] {
    dict set ports_seen $port 1
  }

  set signoff {}
  if {$sta_name ne "-"} {
    if {[catch {read_signoff $sta_name $ports} signoff]} {
      lappend faults "$mode $corner: $signoff"
      continue
    }
  }

  set worst_optimism -1e9
  set worst_port ""
  set untimed 0
  set arcs 0
  set constants 0
  foreach port [dict keys $ports] {
    if {![dict exists [dict get $view ports] $port]} {
      lappend faults "$mode $corner $port: not in the view's table"
      continue
    }

    # A port held constant in the view must be held alike flat.
    if {[dict exists $flat constants $port] || [dict exists $view constants $port]} {
      if {![dict exists $flat constants $port]} {
        lappend faults "$mode $corner $port: constant in the view, timed flat"
      } elseif {![dict exists $view constants $port]} {
        lappend rows [format "%-7s %-3s %-18s %-5s %-4s %9s %9s %9s  %s" $mode $corner $port - - timed const - \
          "pessimistic: the view times a port that is constant flat"]
      } elseif {[dict get $flat constants $port] != [dict get $view constants $port]} {
        lappend faults "$mode $corner $port: held at [dict get $view constants $port] in the view, at [dict get $flat constants $port] flat"
      } else {
        incr constants
      }
      continue
    }
    foreach check {setup hold} {

      # Every port and check that sign-off's own table lists must be timed
      # flat as well.
      if {[dict exists $signoff "$port $check"] && [dict get $flat slacks "zero $port $check rise"] eq "INF"
          && [dict get $flat slacks "zero $port $check fall"] eq "INF"} {
        lappend faults "$mode $corner $port $check: listed by sign-off, not timed flat"
      }
      foreach edge {rise fall} {
        set flat_zero [dict get $flat slacks "zero $port $check $edge"]
        set view_zero [dict get $view slacks "zero $port $check $edge"]
        if {$flat_zero eq "INF" && $view_zero eq "INF"} {
          incr untimed
          continue
        }
        if {$view_zero eq "INF"} {
          lappend faults "$mode $corner $port $check $edge: timed flat ($flat_zero ps) but not by the view"
          continue
        }
        if {$flat_zero eq "INF"} {
          lappend rows [format "%-7s %-3s %-18s %-5s %-4s %9s %9s %9s  %s" $mode $corner $port $check $edge \
            $view_zero INF - "pessimistic: the view times an arc that flat timing does not"]
          continue
        }
        incr arcs
        set optimism [expr {$view_zero - $flat_zero}]
        if {$optimism > $worst_optimism} {
          set worst_optimism $optimism
          set worst_port "$port $check $edge"
        }
        set note ""
        if {$optimism > $limit} {
          set note FAIL
          lappend faults [format "%s %s %s %s %s: view %.1f ps optimistic" $mode $corner $port $check $edge $optimism]
        } elseif {-$optimism > $note_limit} {
          set own_zero [expr {$own eq "" ? $flat_zero : [dict get $own slacks "zero $port $check $edge"]}]
          if {$own_zero eq "INF"} {
            set note "pessimistic: the layout tool times no such arc"
          } else {
            set note [format "pessimistic: timers %+.1f ps, model and margin %+.1f ps" \
              [expr {$own_zero - $flat_zero}] [expr {$view_zero - $own_zero}]]
          }
        }
        if {$note ne ""} {
          lappend rows [format "%-7s %-3s %-18s %-5s %-4s %9.1f %9.1f %9.1f  %s" $mode $corner $port $check $edge \
            $view_zero $flat_zero $optimism $note]
        }
      }
    }
  }
  incr compared $arcs
  lappend summary [format "%-7s %-3s %5d ports %2d constant %5d arcs %4d untimed  most optimistic %+6.1f ps (%s)" \
    $mode $corner [dict size $ports] $constants $arcs $untimed $worst_optimism $worst_port]
}

set out [open $out_name w]
puts $out "Optimism is the view's slack less the flat slack, in ps. Rows show failures and pessimism over $note_limit ps."
puts $out "Pessimism is split into the layout tool's timer against the reference (timers) and the view against the layout tool."
puts $out [join $summary \n]
puts $out [format "%-7s %-3s %-18s %-5s %-4s %9s %9s %9s  %s" mode cor port check edge view_ps flat_ps optimism note]
puts $out [join $rows \n]
close $out

if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] {
    puts "  $fault"
  }
  puts "FAIL  view_ports  [llength $faults] faults in $compared arcs of [dict size $ports_seen] ports"
  exit 1
}
puts "PASS  view_ports  $compared arcs of [dict size $ports_seen] ports, none over $limit ps optimistic"

# ===========================================================================
# check_slvt.tcl   SLVT share of the standard cells in a DEF
# ===========================================================================

# Usage: tclsh check_slvt.tcl DEF LIMIT_PERCENT
# Taps, fill and decaps hold no logic and macros are no standard cells, so
# all of them are left out of the count.

proc count_components {path} {
  set counts [dict create R 0 L 0 SL 0 physical 0 macro 0]
  set declared -1
  set found 0
  set inside 0
  set file [open $path]
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {!$inside} {
      if {[regexp {^COMPONENTS\s+([0-9]+)\s*;} $line -> declared]} {
        set inside 1
      }
      continue
    }
    if {[string match "END COMPONENTS*" $line]} {
      set inside 0
      break
    }
    if {[string index $line 0] eq "+" || $line eq ""} {
      continue
    }
    if {![regexp {^-\s+(\S+)\s+(\S+)} $line -> name master]} {
      close $file
      error "unparsed line in COMPONENTS: $line"
    }
    incr found

    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      dict incr counts physical
    } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
      dict incr counts $flavour
    } elseif {[regexp {^(fakeram|fakeregfile)_} $master]} {
      dict incr counts macro
    } else {
      close $file
      error "$name is a $master, of no known threshold flavour"
    }
  }
  close $file

  if {$declared < 0} {
    error "no COMPONENTS section"
  }
  if {$inside} {
    error "COMPONENTS section has no end"
  }
  if {$found != $declared} {
    error "$found components read, $declared declared"
  }
  return $counts
}

lassign $argv def limit
if {[catch {
  if {$limit eq "" || ![string is double -strict $limit]} {
    error "no limit given"
  }
  set counts [count_components $def]
} message]} {
  puts "FAIL  slvt_share  $def: $message"
  exit 1
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$cells == 0} {
  puts "FAIL  slvt_share  $def: no standard cells"
  exit 1
}

puts "Standard cells of $def by threshold flavour:"
puts [format "  %-8s %8s %8s" flavour cells share]
foreach {flavour label} {R RVT L LVT SL SLVT} {
  puts [format "  %-8s %8d %7.1f%%" $label [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $cells}]]
}
puts [format "  %-8s %8d" total $cells]
set macros [dict get $counts macro]
puts [format "Not counted: %d tap, fill and decap cells, %d macro%s." [dict get $counts physical] $macros [expr {$macros == 1 ? "" : "s"}]]

set share [expr {100.0 * [dict get $counts SL] / $cells}]
if {$share <= $limit} {
  puts [format "PASS  slvt_share  %.1f%% of %d standard cells are SLVT, limit %s%%" $share $cells $limit]
} else {
  puts [format "FAIL  slvt_share  %.1f%% of %d standard cells are SLVT, limit %s%%" $share $cells $limit]
  exit 1
}

# ===========================================================================
# eco_count.tcl   Cells that an ECO added, removed, resized or moved
# ===========================================================================

# Usage: tclsh eco_count.tcl BASE_DEF ECO_DEF LIMIT
# Filler and decap cells hold no logic and are put back around the new
# cells, so they are left out of every count and listed apart.

proc read_components {path} {
  set cells [dict create]
  set fillers 0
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
    if {$line eq ""} {
      continue
    }
    if {[regexp {^-\s+(\S+)\s+(\S+)} $line -> name master]} {
      incr found
      if {[regexp {^(FILLER|DECAP)} $master]} {
        incr fillers
        set name ""
      } else {
        dict set cells $name [list $master ""]
      }
    }
    if {$name ne "" && [regexp {\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)\s+(\S+)} $line -> status x y orient]} {
      dict set cells $name [list $master "$x $y $orient"]
    }
  }
  close $file

  if {$declared < 0} {
    error "$path: no COMPONENTS section"
  }
  if {$inside} {
    error "$path: COMPONENTS section has no end"
  }
  if {$found != $declared} {
    error "$path: $found components read, $declared declared"
  }
  dict for {name value} $cells {
    if {[lindex $value 1] eq ""} {
      error "$path: $name has no placement"
    }
  }
  return [list $cells $fillers]
}

lassign $argv base_def eco_def limit
if {[catch {
  if {$limit eq "" || ![string is integer -strict $limit]} {
    error "no limit given"
  }
  lassign [read_components $base_def] base base_fillers
  lassign [read_components $eco_def] eco eco_fillers
} message]} {
  puts "FAIL  eco_cells  $message"
  exit 1
}

# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

set added {}
set removed {}
set resized {}
set moved {}
dict for {name value} $eco {
  if {![dict exists $base $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $base $name] master place
  if {[lindex $value 0] ne $master} {
    lappend resized $name
  }
  if {[lindex $value 1] ne $place} {
    lappend moved $name
  }
}
dict for {name value} $base {
  if {![dict exists $eco $name]} {
    lappend removed $name
  }
}

foreach kind {added removed resized moved} {
  foreach name [lsort [set $kind]] {
    puts [format "%-8s %s" $kind $name]
  }
}
puts [format "fillers  %d in the base, %d in the ECO, not counted" $base_fillers $eco_fillers]

set changed [expr {[llength $added] + [llength $moved]}]
set counts [format "%d added, %d removed, %d resized, %d moved" \
  [llength $added] [llength $removed] [llength $resized] [llength $moved]]
if {$changed > $limit} {
  puts "FAIL  eco_cells  $changed added or moved, over $limit ($counts)"
  exit 1
}
puts "PASS  eco_cells  $changed added or moved, at most $limit ($counts)"

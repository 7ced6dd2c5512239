# ===========================================================================
# eco_clock_leaves.tcl   New flip-flops on existing clock leaves
# ===========================================================================

# Usage: tclsh eco_clock_leaves.tcl BASE_DEF ECO_DEF
# Every flip-flop that the ECO adds must have its clock pin on a net that
# exists in the base layout with the same driver and base flops as sinks.

proc read_def {path} {
  set cells [dict create]
  set nets [dict create]
  set section ""
  set net ""
  set file [open $path]
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {[regexp {^(COMPONENTS|NETS)\s+[0-9]+\s*;} $line -> section]} {
      continue
    }
    if {[regexp {^END (COMPONENTS|NETS)} $line]} {
      set section ""
      continue
    }
    switch $section {
      COMPONENTS {
        if {[regexp {^-\s+(\S+)\s+(\S+)} $line -> name master]} {
          dict set cells $name $master
        }
      }
      NETS {
        # A net's pins come first, up to its first + attribute, and its
        # wiring follows, whose points must not read as pins.
        if {[regexp {^-\s+(\S+)(.*)$} $line -> net line]} {
          dict set nets $net {}
        } elseif {[string index $line 0] eq "+" || [string match "NEW *" $line]} {
          set net ""
        }
        if {$net ne ""} {
          set cut [string first " + " $line]
          if {$cut >= 0} {
            set line [string range $line 0 $cut]
          }
          foreach {-> inst pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $line] {
            dict lappend nets $net [list $inst $pin]
          }
          if {$cut >= 0 || [string match "*;" $line]} {
            set net ""
          }
        }
      }
    }
  }
  close $file
  if {[dict size $cells] == 0 || [dict size $nets] == 0} {
    error "$path: no COMPONENTS or NETS section"
  }
  return [list $cells $nets]
}

proc is_flop {master} {
  return [regexp {^(SDFH|DFFH|DFFL|SDFL)} $master]
}

lassign $argv base_def eco_def
if {[catch {
  lassign [read_def $base_def] base_cells base_nets
  lassign [read_def $eco_def] eco_cells eco_nets
} message]} {
  puts "FAIL  eco_clock_leaves  $message"
  exit 1
}

# Pins on clock nets only, so that the search stays short
set clock_pins [dict create]
dict for {name pins} $eco_nets {
  foreach pin $pins {
    if {[lindex $pin 1] eq "CLK"} {
      dict set clock_pins [lindex $pin 0] $name
    }
  }
}

set added 0
set failed 0
dict for {inst master} $eco_cells {
  if {[dict exists $base_cells $inst] || ![is_flop $master]} {
    continue
  }
  incr added
  if {![dict exists $clock_pins $inst]} {
    puts "FAIL  eco_clock_leaves  $inst has no clock net"
    incr failed
    continue
  }
  set net [dict get $clock_pins $inst]
  if {![dict exists $base_nets $net]} {
    puts "FAIL  eco_clock_leaves  $inst is clocked by $net, which the base layout lacks"
    incr failed
    continue
  }
  set base_sinks 0
  set drivers {}
  foreach pin [dict get $base_nets $net] {
    lassign $pin cell pin_name
    if {$pin_name eq "CLK" && [dict exists $base_cells $cell] && [is_flop [dict get $base_cells $cell]]} {
      incr base_sinks
    } elseif {$pin_name in {Y GCLK}} {
      lappend drivers $cell
    }
  }
  set eco_drivers {}
  foreach pin [dict get $eco_nets $net] {
    if {[lindex $pin 1] in {Y GCLK}} {
      lappend eco_drivers [lindex $pin 0]
    }
  }
  if {$base_sinks == 0 || [llength $drivers] != 1 || $drivers ne $eco_drivers} {
    puts "FAIL  eco_clock_leaves  $inst is on $net, which is no base clock leaf with the same driver"
    incr failed
    continue
  }
  puts [format "leaf  %-50s %-36s driven by %s" $inst $net $drivers]
}

if {$added == 0} {
  puts "FAIL  eco_clock_leaves  the ECO adds no flip-flop"
  exit 1
}
if {$failed > 0} {
  puts "FAIL  eco_clock_leaves  $failed of $added new flip-flops are not on base clock leaves"
  exit 1
}
puts "PASS  eco_clock_leaves  $added new flip-flops on base clock leaves"

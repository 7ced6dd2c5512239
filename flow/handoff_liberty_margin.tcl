# ===========================================================================
# handoff_liberty_margin.tcl   Derates and margins on a timing model
# ===========================================================================

# Run with tclsh: handoff_liberty_margin.tcl RAW_LIB SDC MODE CORNER
# OUT_LIB LEVEL.
#
# The layout tool's model holds the SDC's derates in its setup, hold and
# clock tree arcs, but writes the clock to output delays without them, so
# that they read about 5% short of flat timing at either end. The late
# tables are scaled by the SDC's late derate and the early ones, which
# stand in the groups with an sdf_cond, by its early derate.
#
# A model may be pessimistic but never optimistic. What is left after the
# derates is added as a margin to each kind of arc, so that no port of
# the view is more than 1 ps optimistic against the sign-off's flat
# timing of the same layout (make handoff-signoff-compare).

lassign $argv raw_name sdc_name mode corner out_name level

# ---------------------------------------------------------------------------
# Margins
# ---------------------------------------------------------------------------

# Margins in ps, the largest optimism of any port of the base and the ECO
# revision before margins, against the sign-off's timing and against the
# layout tool's own flat timing of the same parasitics, rounded up (run
# 007, section 2). The model presents each input as a lumped pin
# capacitance behind its characterized arc, where flat timing drives the
# routed net, and the two timers differ by a few ps on some paths. Input
# hold arcs are the most exposed, because their data paths are short.
# The ECO revision takes the base's rows. With the spare cells in the
# layout, the base's scan-mode views were up to 1.7 ps optimistic on the
# head-out hold arcs and 1.6 ps on the scan_in setup arcs, so those rows
# gained 1 ps of early margin at every corner and of setup at TT and FF
# (run 010). The speed grade's rows are the
# base's plus the optimism that its views showed with the base's margins,
# rounded up (run 008): its scan-mode arcs differ by up to 2.5 ps more.
# The power recovery revision's rows are the base's with the scan modes'
# hold margin raised by the optimism that its views showed with the
# base's rows, rounded up (run 015): its scan_en hold arcs on a falling
# edge were 1.6, 0.9 and 1.0 ps optimistic at SS, TT and FF against its
# sign-off, and no other arc of it was optimistic.
#
#   level           mode     corner  setup  hold  late  early
set margins {
  brambling       func     SS       1      7     2     1
  brambling       func     TT       1      6     1     1
  brambling       func     FF       1      5     1     1
  brambling       shift    SS       5      7     2     5
  brambling       shift    TT       4      6     1     4
  brambling       shift    FF       4      5     0     4
  brambling       capture  SS       5      7     2     5
  brambling       capture  TT       4      6     1     4
  brambling       capture  FF       4      5     0     4
  brambling_1250  func     SS       1      8     2     1
  brambling_1250  func     TT       1      7     1     1
  brambling_1250  func     FF       1      7     1     1
  brambling_1250  shift    SS       7      7     2     7
  brambling_1250  shift    TT       6      6     1     6
  brambling_1250  shift    FF       6      5     0     6
  brambling_1250  capture  SS       7      7     2     7
  brambling_1250  capture  TT       6      6     1     6
  brambling_1250  capture  FF       6      5     0     6
  brambling_lp    func     SS       1      7     2     1
  brambling_lp    func     TT       1      6     1     1
  brambling_lp    func     FF       1      5     1     1
  brambling_lp    shift    SS       5      9     2     5
  brambling_lp    shift    TT       4      7     1     4
  brambling_lp    shift    FF       4      6     0     4
  brambling_lp    capture  SS       5      9     2     5
  brambling_lp    capture  TT       4      7     1     4
  brambling_lp    capture  FF       4      6     0     4
}

set found 0
foreach {row_level row_mode row_corner setup hold late early} $margins {
  if {$row_level eq $level && $row_mode eq $mode && $row_corner eq $corner} {
    set margin [dict create setup $setup hold $hold late $late early $early]
    set found 1
  }
}
if {!$found} {
  puts stderr "handoff_liberty_margin: no margins for level $level, mode $mode at $corner"
  exit 1
}

# ---------------------------------------------------------------------------
# Derates of the SDC
# ---------------------------------------------------------------------------

set sdc [open $sdc_name]
set derate {}
while {[gets $sdc line] >= 0} {
  if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+-(cell|net)_delay\s+([0-9.]+)\s*$} $line -> side kind value]} {
    dict set derate $side $kind $value
  }
}
close $sdc
foreach side {early late} {
  foreach kind {cell net} {
    if {![dict exists $derate $side $kind]} {
      puts stderr "handoff_liberty_margin: no global -$side -${kind}_delay derate in $sdc_name"
      exit 1
    }
  }
  # One factor covers the whole path only while cells and nets agree.
  if {[dict get $derate $side cell] != [dict get $derate $side net]} {
    puts stderr "handoff_liberty_margin: -$side cell and net derates differ in $sdc_name"
    exit 1
  }
}

# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

# Every number between quotes times factor, plus offset
proc adjust_values {line factor offset} {
  set adjusted ""
  set rest $line
  while {[regexp -indices {\"([^\"]*)\"} $rest -> inner]} {
    lassign $inner first last
    set numbers [split [string range $rest $first $last] ,]
    append adjusted [string range $rest 0 [expr {$first - 1}]]
    append adjusted [join [lmap number $numbers {format %.2f [expr {$number * $factor + $offset}]}] ,]
    set rest [string range $rest [expr {$last + 1}] end]
  }
  return "$adjusted$rest"
}

set raw [open $raw_name]
set out [open $out_name w]
set type ""
set early 0
set adjusting 0
set counts [dict create setup 0 hold 0 late 0 early 0]
while {[gets $raw line] >= 0} {
  if {[regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
    set type ""
    set early 0
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
  } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
    set early 1
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(} $line]} {
    set kind ""
    switch -glob $type {
      setup_* {set kind setup; set factor 1.0; set offset [dict get $margin setup]}
      hold_*  {set kind hold;  set factor 1.0; set offset [dict get $margin hold]}
      rising_edge - falling_edge {
        if {$early} {
          set kind early
          set factor [dict get $derate early cell]
          set offset [expr {-[dict get $margin early]}]
        } else {
          set kind late
          set factor [dict get $derate late cell]
          set offset [dict get $margin late]
        }
      }
    }
    if {$kind ne ""} {
      set adjusting 1
      dict incr counts $kind
    }
  } elseif {$adjusting && [regexp {^\s*\}} $line]} {
    set adjusting 0
  } elseif {$adjusting} {
    set line [adjust_values $line $factor $offset]
  }
  puts $out $line
}
close $raw
close $out

dict for {kind count} $counts {
  if {$count == 0} {
    puts stderr "handoff_liberty_margin: no $kind table in $raw_name"
    exit 1
  }
}
puts [format "%s %s: %s tables; derates %s late, %s early; margins %s ps" $mode $corner \
  [join [lmap {kind count} $counts {string cat "$count $kind"}] ", "] [dict get $derate late cell] [dict get $derate early cell] \
  [join [lmap {kind value} $margin {string cat "$value $kind"}] ", "]]

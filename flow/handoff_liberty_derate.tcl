# ===========================================================================
# handoff_liberty_derate.tcl   Clock to output arcs derated as flat timing
# ===========================================================================

# Run with tclsh: handoff_liberty_derate.tcl RAW_LIB SDC OUT_LIB. The
# layout tool's model holds the SDC's derates in its setup, hold and
# clock tree arcs, but writes the clock to output delays without them, so
# that they read about 5% short of flat timing at either end. The late
# tables are scaled by the SDC's late derate and the early ones, which
# stand in the groups with an sdf_cond, by its early derate.

lassign $argv raw_name sdc_name out_name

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
      puts stderr "handoff_liberty_derate: no global -$side -${kind}_delay derate in $sdc_name"
      exit 1
    }
  }
  # One factor covers the whole path only while cells and nets agree.
  if {[dict get $derate $side cell] != [dict get $derate $side net]} {
    puts stderr "handoff_liberty_derate: -$side cell and net derates differ in $sdc_name"
    exit 1
  }
}

# ---------------------------------------------------------------------------
# Clock to output tables
# ---------------------------------------------------------------------------

proc scale_values {line factor} {
  set scaled ""
  set rest $line
  while {[regexp -indices {\"([^\"]*)\"} $rest -> inner]} {
    lassign $inner first last
    set numbers [split [string range $rest $first $last] ,]
    append scaled [string range $rest 0 [expr {$first - 1}]]
    append scaled [join [lmap number $numbers {format %.2f [expr {$number * $factor}]}] ,]
    set rest [string range $rest [expr {$last + 1}] end]
  }
  return "$scaled$rest"
}

set raw [open $raw_name]
set out [open $out_name w]
set type ""
set early 0
set factor ""
set tables 0
while {[gets $raw line] >= 0} {
  if {[regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
    set type ""
    set early 0
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
  } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
    set early 1
  } elseif {$type in {rising_edge falling_edge} && [regexp {^\s*cell_(rise|fall)\s*\(} $line]} {
    set factor [dict get $derate [expr {$early ? "early" : "late"}] cell]
    incr tables
  } elseif {$factor ne "" && [regexp {^\s*\}} $line]} {
    set factor ""
  } elseif {$factor ne ""} {
    set line [scale_values $line $factor]
  }
  puts $out $line
}
close $raw
close $out

if {$tables == 0} {
  puts stderr "handoff_liberty_derate: no clock to output table in $raw_name"
  exit 1
}
puts "$tables clock to output tables scaled by [dict get $derate late cell] (late) and [dict get $derate early cell] (early)"

# ===========================================================================
# lef_compare.tcl   Outline and pins of two abstracts compared
# ===========================================================================

# Usage: tclsh lef_compare.tcl LEF REFERENCE_LEF
# The abstract must give the reference's size, origin and class, and every
# pin with the same direction, use, layers and shapes. Blockages are not
# compared.

proc fail {text} {
  puts "FAIL  lef_compare  $text"
  exit 1
}

proc read_abstract {path} {
  if {[catch {open $path} channel]} {
    fail "cannot read $path"
  }
  set outline {}
  set pins [dict create]
  set pin ""
  set layer ""
  set in_obs 0
  set macros 0
  foreach line [split [read $channel] \n] {
    set words [regexp -all -inline {\S+} $line]
    set key [lindex $words 0]
    if {$in_obs} {
      if {$key eq "END" && [llength $words] == 1} {
        set in_obs 0
      }
      continue
    }
    if {$pin eq ""} {
      switch -- $key {
        MACRO    { incr macros }
        SIZE     -
        ORIGIN   -
        CLASS    -
        FOREIGN  { lappend outline [join $words] }
        PIN      { set pin [lindex $words 1]; dict set pins $pin {} }
        OBS      { set in_obs 1 }
      }
      continue
    }
    switch -- $key {
      END {
        if {[lindex $words 1] eq $pin} {
          dict set pins $pin [lsort [dict get $pins $pin]]
          set pin ""
        }
      }
      DIRECTION -
      USE       { dict lappend pins $pin [join $words] }
      LAYER     { set layer [lindex $words 1] }
      RECT      { dict lappend pins $pin "$layer [join $words]" }
      PORT      -
      SHAPE     {}
      default   { fail "unread line in pin $pin of $path: [string trim $line]" }
    }
  }
  close $channel
  if {$macros != 1} {
    fail "$path holds $macros macros, expected 1"
  }
  if {[dict size $pins] == 0} {
    fail "no pins in $path"
  }
  list $outline $pins
}

lassign $argv lef reference
if {$reference eq ""} {
  fail "usage: lef_compare.tcl LEF REFERENCE_LEF"
}
lassign [read_abstract $lef] outline pins
lassign [read_abstract $reference] reference_outline reference_pins

set failed 0
if {$outline ne $reference_outline} {
  puts "FAIL  outline      {$outline} against {$reference_outline}"
  incr failed
} else {
  puts "PASS  outline      [join $outline {, }]"
}

set differing {}
set shapes 0
dict for {name shape} $reference_pins {
  if {![dict exists $pins $name]} {
    lappend differing "$name missing"
  } elseif {[dict get $pins $name] ne $shape} {
    lappend differing "$name differs"
  }
  incr shapes [llength $shape]
}
dict for {name shape} $pins {
  if {![dict exists $reference_pins $name]} {
    lappend differing "$name added"
  }
}
if {[llength $differing]} {
  puts "FAIL  pins         [llength $differing] of [dict size $reference_pins] pins: [join [lrange $differing 0 9] {, }]"
  incr failed
} else {
  puts "PASS  pins         [dict size $pins] pins, $shapes lines of direction, use and shape equal"
}
exit [expr {$failed ? 1 : 0}]

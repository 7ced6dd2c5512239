# ===========================================================================
# handoff_lef.tcl   Blockages of the abstract kept to M1 to M7
# ===========================================================================

# Run with tclsh: handoff_lef.tcl RAW_LEF OUT_LEF LAYERS. The abstract
# also blocks M8 and M9, where its merged blockages cover the supply pins
# and join VDD straps to VSS straps, and the threshold implant layers,
# which a top never routes. Only the listed layers keep their blockages.

lassign $argv raw_name out_name layers

set raw [open $raw_name]
set out [open $out_name w]
set in_obs 0
set keep 1
set kept {}
set dropped {}
while {[gets $raw line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
    set keep 1
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set keep [expr {$layer in $layers}]
    lappend [expr {$keep ? "kept" : "dropped"}] $layer
  }
  if {$keep} {
    puts $out $line
  }
}
close $raw
close $out

if {[llength $kept] == 0} {
  puts stderr "handoff_lef: no blockage on $layers in $raw_name"
  exit 1
}
puts "blockages kept on [lsort $kept], dropped on [lsort $dropped]"

# ===========================================================================
# prove_mutant.tcl   Sources and result of a mutant proof
# ===========================================================================

# Usage: tclsh prove_mutant.tcl sources DIR NAME REVISION_PATCHES CUT_PATCHES MUTANT_PATCHES
#        tclsh prove_mutant.tcl result DIR NAME
# The patch arguments are lists, and each may be empty.

proc fail {name message} {
  puts "PROOF FAIL $name $message"
  exit 1
}

# Every hunk must apply exactly, so that a mutant is never proved on a line
# that has moved under it or changed.
proc apply_patch {folder patch} {
  if {![file readable $patch]} {
    error "$patch not found"
  }
  if {[catch {exec patch -s -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $folder -i [file normalize $patch] 2>@1} message]} {
    error "$patch does not apply to $folder: [lindex [split [string trim $message] "\n"] 0]"
  }
}

proc copy_sources {folder revision_patches extra_patches} {
  file mkdir $folder
  foreach source {rtl model tb design.json} {
    file copy $source $folder/$source
  }
  foreach patch [concat $revision_patches $extra_patches] {
    apply_patch $folder $patch
  }
}

proc read_lines {path} {
  set file [open $path]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  return $lines
}

# ---------------------------------------------------------------------------
# Sources of both sides
# ---------------------------------------------------------------------------

proc sources {folder name revision_patches cut_patches mutant_patches} {
  if {[llength $mutant_patches] == 0} {
    fail $name "no mutant patch given"
  }
  file delete -force $folder/golden $folder/mutant $folder/mutant.diff
  if {[catch {
    copy_sources $folder/golden $revision_patches $cut_patches
    copy_sources $folder/mutant $revision_patches [concat $mutant_patches $cut_patches]
  } message]} {
    fail $name $message
  }

  set status [catch {exec diff -ru $folder/golden $folder/mutant > $folder/mutant.diff} message]
  if {!$status} {
    fail $name "the mutant is the same as the design"
  }
  if {[lindex $::errorCode 0] ne "CHILDSTATUS" || [lindex $::errorCode 2] != 1} {
    fail $name "sources not compared: $message"
  }
  set changed [llength [lsearch -all -regexp [read_lines $folder/mutant.diff] {^[-+][^-+]}]]
  puts "sources $name: the mutant changes $changed lines"
}

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

# Checks are judged in the order of the result file, where a synthesis
# check comes before the mutant check: without it, a difference of the
# mutant's netlist says nothing about the mutant's RTL.
proc result {folder name} {
  set reasons [dict create \
    different  "counterexample" \
    undecided  "undecided, no answer within the budget" \
    bounded    "bounded, no proof beyond the depth searched" \
    refused    "the checker refused the job" \
    missing    "the equivalence checker is not installed" \
    unparsed   "the checker's result was not understood"]

  if {![file readable $folder/result.txt]} {
    fail $name "no result in $folder"
  }
  set checks {}
  foreach line [read_lines $folder/result.txt] {
    if {$line eq "inputs missing"} {
      fail $name "synthesis or the equivalence checker is not installed"
    }
    if {[llength $line] != 2} {
      fail $name "unreadable result line '$line'"
    }
    lassign $line check word
    if {$check eq "inputs"} {
      fail $name "the designs could not be read or synthesized, see $folder/check"
    }
    if {$word ne "equivalent"} {
      if {[dict exists $reasons $word]} {
        fail $name "$check: [dict get $reasons $word]"
      }
      fail $name "$check: $word"
    }
    lappend checks $check
  }
  if {"mutant" ni $checks} {
    fail $name "mutant: no result"
  }
  puts "PROOF PASS $name"
}

# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

set command [lindex $argv 0]
set name [lindex $argv 2]
switch -- $command {
  sources {
    if {[llength $argv] != 6} {
      fail $name "sources takes DIR NAME and three patch lists"
    }
    sources {*}[lrange $argv 1 end]
  }
  result {
    if {[llength $argv] != 3} {
      fail $name "result takes DIR NAME"
    }
    result {*}[lrange $argv 1 end]
  }
  default {
    fail $name "unknown command '$command'"
  }
}

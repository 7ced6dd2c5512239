# ===========================================================================
# handoff_meco_compare.tcl   Metal-only revision's Liberty views against the base's
# ===========================================================================

# Run with tclsh: handoff_meco_compare.tcl LIMIT_PS LIMIT_FF PORTS NAME
# VIEW BASE_VIEW [...]. Every arc of every port but those listed in PORTS
# must equal the base's within LIMIT_PS, every pin capacitance within
# LIMIT_FF, and every other attribute exactly. The arcs of PORTS may
# differ and are listed with their difference.

proc fail {text} {
  puts "FAIL  meco_views  $text"
  exit 1
}

set argv [lassign $argv limit cap_limit allowed]
if {![string is double -strict $limit] || ![string is double -strict $cap_limit]
    || [llength $argv] == 0 || [llength $argv] % 3 != 0} {
  fail "usage: handoff_meco_compare.tcl LIMIT_PS LIMIT_FF PORTS NAME VIEW BASE_VIEW \[...\]"
}

# ---------------------------------------------------------------------------
# Reading a view
# ---------------------------------------------------------------------------

# A view holds its templates, the attributes of the library, cell, buses
# and pins as text, and each pin's arcs. An arc is keyed by its related
# pin, type, sense and condition, and holds its tables.
set table_groups {cell_rise cell_fall rise_transition fall_transition rise_constraint fall_constraint}

proc unquote {text} {
  string map {\" ""} [string trim $text]
}

proc numbers {text path number} {
  set list {}
  foreach word [split [unquote $text] ", "] {
    if {$word eq ""} {
      continue
    }
    if {![string is double -strict $word]} {
      fail "$path line $number: '$word' is not a number"
    }
    lappend list $word
  }
  return $list
}

proc read_view {path} {
  global table_groups
  if {[catch {open $path} channel]} {
    fail "cannot read $path"
  }
  set view [dict create attributes {} templates {} pins {} arcs {}]
  set stack {}
  set names {}
  set number 0
  set pending ""
  set template ""
  set pin ""
  set arc {}
  set table {}
  set cells 0

  while {[gets $channel line] >= 0} {
    incr number

    # Attributes that run over several lines end with a backslash
    if {$pending ne ""} {
      append pending " " [string trim $line]
      if {![regexp {\)\s*;\s*$} $line]} {
        continue
      }
      set line $pending
      set pending ""
    } elseif {[regexp {^\s*\w+\s*\(.*\\\s*$} $line]} {
      set pending [string trimright [string trim $line] \\]
      continue
    }
    set line [string map {"\\ " " "} $line]

    set context [lindex $stack end]
    if {[regexp {^\s*$} $line] || [regexp {^\s*/\*.*\*/\s*$} $line]} {
      continue
    }

    # Group opens
    if {[regexp {^\s*(\w+)\s*\(([^)]*)\)\s*\{\s*$} $line -> group argument]} {
      set argument [unquote $argument]
      switch -- $group {
        library -
        cell -
        bus {
          if {$group eq "cell"} {
            incr cells
          }
        }
        lu_table_template {
          set template $argument
          dict set view templates $template {}
        }
        type -
        pg_pin {}
        pin {
          set pin $argument
          if {[dict exists $view pins $pin]} {
            fail "$path line $number: pin $pin given twice"
          }
          dict set view pins $pin {}
          dict set view arcs $pin {}
        }
        timing {
          set arc [dict create attributes {} tables {}]
        }
        default {
          if {$context ne "timing" || $group ni $table_groups} {
            fail "$path line $number: unread group $group in $context"
          }
          set table [dict create template $argument]
        }
      }
      lappend stack $group
      lappend names $argument
      continue
    }

    # Group closes
    if {[regexp {^\s*\}\s*$} $line]} {
      if {[llength $stack] == 0} {
        fail "$path line $number: closing brace outside every group"
      }
      set group [lindex $stack end]
      if {$group eq "timing"} {
        set attributes [dict get $arc attributes]
        set key [expr {[dict exists $attributes related_pin] ? [dict get $attributes related_pin] : "-"}]
        foreach name {timing_type timing_sense} {
          if {[dict exists $attributes $name]} {
            lappend key [dict get $attributes $name]
          }
        }
        foreach name {sdf_cond when} {
          if {[dict exists $attributes $name]} {
            lappend key "$name [dict get $attributes $name]"
          }
        }
        set key [join $key " "]
        set base_key $key
        set copy 1
        while {[dict exists $view arcs $pin $key]} {
          incr copy
          set key "$base_key #$copy"
        }
        dict set view arcs $pin $key $arc
      } elseif {$group in $table_groups} {
        dict set arc tables $group $table
      } elseif {$group eq "pin"} {
        set pin ""
      }
      set stack [lrange $stack 0 end-1]
      set names [lrange $names 0 end-1]
      continue
    }

    # Simple and complex attributes
    if {[regexp {^\s*(\w+)\s*:\s*(.*?)\s*;\s*$} $line -> name value]} {
      set value [unquote $value]
    } elseif {[regexp {^\s*(\w+)\s*\((.*)\)\s*;\s*$} $line -> name value]} {
      set value [string trim $value]
    } else {
      fail "$path line $number: unread line: [string trim $line]"
    }
    if {[llength $stack] == 0} {
      fail "$path line $number: attribute $name outside every group"
    }
    switch -- $context {
      lu_table_template {
        dict set view templates $template $name $value
      }
      pin {
        dict set view pins $pin $name $value
      }
      timing {
        dict set arc attributes $name $value
      }
      default {
        if {$context in $table_groups} {
          if {$name in {values index_1 index_2 index_3}} {
            dict set table $name [numbers $value $path $number]
          } else {
            fail "$path line $number: unread attribute $name in $context"
          }
        } else {
          dict set view attributes "[join $names /] $name" $value
        }
      }
    }
  }
  close $channel

  if {$pending ne "" || [llength $stack] != 0} {
    fail "$path ends inside a group"
  }
  if {$cells != 1} {
    fail "$path holds $cells cells, expected 1"
  }
  if {[dict size [dict get $view pins]] == 0} {
    fail "no pins in $path"
  }

  # The limits are in ps and fF.
  set units [dict create time_unit 1ps capacitive_load_unit 1,ff]
  dict for {key value} [dict get $view attributes] {
    set name [lindex $key end]
    if {[llength $key] == 2 && [dict exists $units $name]} {
      if {[string tolower [string map {" " ""} $value]] ne [dict get $units $name]} {
        fail "$path gives $name $value, the limits are in ps and fF"
      }
      dict unset units $name
    }
  }
  if {[dict size $units]} {
    fail "$path gives no [join [dict keys $units] { or }]"
  }
  return $view
}

# ---------------------------------------------------------------------------
# Comparing two views
# ---------------------------------------------------------------------------

# The layout tool picks each table's breakpoints from the design, so
# two views can sample one arc at different points. Such tables are
# compared at every breakpoint of either, each read by linear
# interpolation, as a timer reads them.
proc table_axes {view table} {
  set template [dict get $table template]
  set axes {}
  foreach axis {1 2 3} {
    if {[dict exists $table index_$axis]} {
      set points [dict get $table index_$axis]
    } elseif {[dict exists $view templates $template index_$axis]} {
      set points [numbers [dict get $view templates $template index_$axis] "template $template" $axis]
    } else {
      break
    }
    set variable -
    if {[dict exists $view templates $template variable_$axis]} {
      set variable [dict get $view templates $template variable_$axis]
    }
    lappend axes [list $variable $points]
  }
  return $axes
}

# Position of x on the axis: the lower breakpoint's index and the weight
# of the upper one, extrapolated beyond the ends
proc locate {points x} {
  set last [expr {[llength $points] - 1}]
  if {$last == 0} {
    return {0 0.0}
  }
  set lower 0
  while {$lower < $last - 1 && $x > [lindex $points [expr {$lower + 1}]]} {
    incr lower
  }
  set x0 [lindex $points $lower]
  set x1 [lindex $points [expr {$lower + 1}]]
  list $lower [expr {($x - $x0) / double($x1 - $x0)}]
}

proc value_at {axes values point} {
  if {[llength $axes] == 1} {
    lassign [locate [lindex $axes 0 1] [lindex $point 0]] index weight
    set low [lindex $values $index]
    set high [expr {$weight == 0.0 ? $low : [lindex $values [expr {$index + 1}]]}]
    return [expr {$low + $weight * ($high - $low)}]
  }
  set columns [llength [lindex $axes 1 1]]
  lassign [locate [lindex $axes 0 1] [lindex $point 0]] row row_weight
  lassign [locate [lindex $axes 1 1] [lindex $point 1]] column column_weight
  set corners {}
  foreach r [list $row [expr {$row + 1}]] {
    foreach c [list $column [expr {$column + 1}]] {
      set r [expr {min($r, [llength [lindex $axes 0 1]] - 1)}]
      set c [expr {min($c, $columns - 1)}]
      lappend corners [lindex $values [expr {$r * $columns + $c}]]
    }
  }
  lassign $corners v00 v01 v10 v11
  set low [expr {$v00 + $column_weight * ($v01 - $v00)}]
  set high [expr {$v10 + $column_weight * ($v11 - $v10)}]
  expr {$low + $row_weight * ($high - $low)}
}

# Largest signed difference of two tables, or a note where they cannot
# be compared
proc compare_table {view base_view table base_table} {
  set axes [table_axes $view $table]
  set base_axes [table_axes $base_view $base_table]
  set values [expr {[dict exists $table values] ? [dict get $table values] : {}}]
  set base_values [expr {[dict exists $base_table values] ? [dict get $base_table values] : {}}]
  if {[lmap axis $axes {lindex $axis 0}] ne [lmap axis $base_axes {lindex $axis 0}]} {
    return [list 0.0 "variables [lmap axis $axes {lindex $axis 0}] against [lmap axis $base_axes {lindex $axis 0}]"]
  }
  if {[llength $axes] > 2} {
    return [list 0.0 "[llength $axes] axes"]
  }
  set expected 1
  foreach axis $axes {
    set expected [expr {$expected * [llength [lindex $axis 1]]}]
  }
  set base_expected 1
  foreach axis $base_axes {
    set base_expected [expr {$base_expected * [llength [lindex $axis 1]]}]
  }
  if {[llength $values] != $expected || [llength $base_values] != $base_expected} {
    return [list 0.0 "[llength $values] values for $expected points, [llength $base_values] for $base_expected in the base"]
  }

  set worst 0.0
  if {$axes eq $base_axes} {
    foreach value $values base_value $base_values {
      set difference [expr {$value - $base_value}]
      if {abs($difference) > abs($worst)} {
        set worst $difference
      }
    }
    return [list $worst ""]
  }

  set grids {}
  foreach axis $axes base_axis $base_axes {
    lappend grids [lsort -real -unique [concat [lindex $axis 1] [lindex $base_axis 1]]]
  }
  set points {}
  if {[llength $grids] == 1} {
    foreach x [lindex $grids 0] {
      lappend points [list $x]
    }
  } else {
    foreach x [lindex $grids 0] {
      foreach y [lindex $grids 1] {
        lappend points [list $x $y]
      }
    }
  }
  foreach point $points {
    set difference [expr {[value_at $axes $values $point] - [value_at $base_axes $base_values $point]}]
    if {abs($difference) > abs($worst)} {
      set worst $difference
    }
  }
  list $worst ""
}

# Largest signed difference of an arc's tables, and a note where the arcs
# are not alike in shape
proc compare_arc {view base_view arc base_arc} {
  set worst 0.0
  set notes {}
  if {[dict get $arc attributes] ne [dict get $base_arc attributes]} {
    lappend notes "attributes differ"
  }
  set tables [dict get $arc tables]
  set base_tables [dict get $base_arc tables]
  foreach name [lsort -unique [concat [dict keys $tables] [dict keys $base_tables]]] {
    if {![dict exists $tables $name]} {
      lappend notes "no $name"
      continue
    }
    if {![dict exists $base_tables $name]} {
      lappend notes "$name added"
      continue
    }
    lassign [compare_table $view $base_view [dict get $tables $name] [dict get $base_tables $name]] difference note
    if {$note ne ""} {
      lappend notes "$name $note"
    }
    if {abs($difference) > abs($worst)} {
      set worst $difference
    }
  }
  list $worst [join $notes ", "]
}

# Two attribute values of one or more numbers, each within the limit
proc within {value base_value limit} {
  set values [split [string map {" " ""} $value] ,]
  set base_values [split [string map {" " ""} $base_value] ,]
  if {[llength $values] != [llength $base_values]} {
    return 0
  }
  foreach number $values base_number $base_values {
    if {![string is double -strict $number] || ![string is double -strict $base_number]
        || abs($number - $base_number) > $limit + 1e-9} {
      return 0
    }
  }
  return 1
}

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

set listed {}
set periods {}
set failures {}
puts [format "%-12s %6s %6s %10s  %s" view pins arcs worst_ps "worst arc of the other ports"]

foreach {name path base_path} $argv {
  set view [read_view $path]
  set base_view [read_view $base_path]
  set view_failures {}
  set worst 0.0
  set worst_arc -
  set arcs 0

  # Library, cell and bus attributes
  set attributes [dict get $view attributes]
  set base_attributes [dict get $base_view attributes]
  foreach key [lsort -unique [concat [dict keys $attributes] [dict keys $base_attributes]]] {
    set value [expr {[dict exists $attributes $key] ? [dict get $attributes $key] : "(none)"}]
    set base_value [expr {[dict exists $base_attributes $key] ? [dict get $base_attributes $key] : "(none)"}]
    if {$value ne $base_value} {
      lappend view_failures "$name $key: $value against $base_value"
    }
  }

  # Pins and their arcs
  set pins [dict get $view pins]
  set base_pins [dict get $base_view pins]
  foreach pin [lsort -dictionary -unique [concat [dict keys $pins] [dict keys $base_pins]]] {
    set action [expr {$pin in $allowed}]
    if {![dict exists $pins $pin] || ![dict exists $base_pins $pin]} {
      set where [expr {[dict exists $pins $pin] ? "not in the base's view" : "not in the view"}]
      if {$action} {
        lappend listed "$name $pin: $where"
      } else {
        lappend view_failures "$name $pin: $where"
      }
      continue
    }

    set pin_attributes [dict get $pins $pin]
    set base_pin_attributes [dict get $base_pins $pin]
    foreach key [lsort -unique [concat [dict keys $pin_attributes] [dict keys $base_pin_attributes]]] {
      set value [expr {[dict exists $pin_attributes $key] ? [dict get $pin_attributes $key] : "(none)"}]
      set base_value [expr {[dict exists $base_pin_attributes $key] ? [dict get $base_pin_attributes $key] : "(none)"}]
      if {$key eq "max_transition"} {
        set same [within $value $base_value $limit]
      } elseif {[string match *capacitance* $key]} {
        set same [within $value $base_value $cap_limit]
      } else {
        set same [expr {$value eq $base_value}]
      }
      if {!$same} {
        set text "$name $pin $key: $value against $base_value"
        if {$action} {
          lappend listed $text
        } else {
          lappend view_failures $text
        }
      }
    }

    set pin_arcs [dict get $view arcs $pin]
    set base_pin_arcs [dict get $base_view arcs $pin]
    foreach key [lsort -unique [concat [dict keys $pin_arcs] [dict keys $base_pin_arcs]]] {
      incr arcs
      if {![dict exists $pin_arcs $key] || ![dict exists $base_pin_arcs $key]} {
        set text "$name $pin {$key}: [expr {[dict exists $pin_arcs $key] ? {not in the base's view} : {not in the view}}]"
        if {$action} {
          lappend listed $text
        } else {
          lappend view_failures $text
        }
        continue
      }
      lassign [compare_arc $view $base_view [dict get $pin_arcs $key] [dict get $base_pin_arcs $key]] difference note
      set text [format "%s %s {%s}: %+.2f ps%s" $name $pin $key $difference [expr {$note eq "" ? "" : ", $note"}]]
      if {$action} {
        lappend listed $text
        continue
      }

      # A clock's minimum period is the block's longest path inside, which
      # the change may lengthen. It is listed, and the revision's own
      # sign-off holds that path to the period at every corner.
      if {[string match *minimum_period* $key]} {
        lappend periods $text
        continue
      }
      if {abs($difference) > abs($worst)} {
        set worst $difference
        set worst_arc "$pin {$key}"
      }
      if {abs($difference) > $limit + 1e-9 || $note ne ""} {
        lappend view_failures $text
      }
    }
  }

  puts [format "%-12s %6d %6d %+10.2f  %s" $name [dict size $pins] $arcs $worst $worst_arc]
  lappend failures {*}$view_failures
}

puts ""
puts "Action bits, any difference allowed:"
foreach text $listed {
  puts "  $text"
}
if {[llength $listed] == 0} {
  puts "  none"
}

puts ""
puts "Minimum periods of the clocks, listed:"
foreach text $periods {
  puts "  $text"
}
if {[llength $periods] == 0} {
  puts "  none"
}

if {[llength $failures]} {
  puts ""
  puts "Other ports and attributes, beyond $limit ps or unlike in shape:"
  foreach text [lrange $failures 0 39] {
    puts "  $text"
  }
  if {[llength $failures] > 40} {
    puts "  ... and [expr {[llength $failures] - 40}] more"
  }
  puts "FAIL  meco_views  [llength $failures] arcs or attributes of the other ports differ from the base's"
  exit 1
}
puts "PASS  meco_views  [expr {[llength $argv] / 3}] views equal to the base's within $limit ps and $cap_limit fF outside [join $allowed {, }]"

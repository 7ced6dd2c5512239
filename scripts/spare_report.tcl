# ===========================================================================
# spare_report.tcl   Spare cells by kind and region, held to the plan
# ===========================================================================

# Usage: tclsh spare_report.tcl [-used-ok] LEF_FILES DEF [PLACED_DEF]
# LEF_FILES is one argument, a list of the kit's LEF files. With
# PLACED_DEF, the spares of DEF must be those placed there. A spare is
# used when one of its pins is on a net other than its cluster's tie net,
# which only a metal-only revision may do (-used-ok).

source [file join [file dirname [info script]] .. flow geometry.tcl]

# ---------------------------------------------------------------------------
# Bounds
# ---------------------------------------------------------------------------

# Largest distance in um from a standard cell's centre to the centre of
# the nearest spare of each kind, by the region that holds the cell
set bounds [dict create rows 20.0 spine 20.0 port_band 25.0 channels 25.0]
set regions {rows spine port_band channels}

# The port band and the channels have clusters of gates only.
set flop_regions {rows spine}

set full_cluster {dff 2 nand 4 nor 4 inv 2 buf 2 aoi 2 oai 2 xor 1 xnor 1 tie 1}
set gate_cluster [dict remove $full_cluster dff]
set kinds [dict keys $full_cluster]

# Pins of a spare flip-flop that are in a scan chain or the clock tree
set flop_chain_pins {SI SE CLK QN}

# ---------------------------------------------------------------------------
# Verdicts and arguments
# ---------------------------------------------------------------------------

set failed 0

proc verdict {name ok detail} {
  global failed
  puts [format "%s  %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failed
  }
}

# The first ten items of a list of faults
proc listed {items} {
  set text [join [lrange $items 0 9] ", "]
  if {[llength $items] > 10} {
    append text ", and [expr {[llength $items] - 10}] more"
  }
  return $text
}

proc give_up {message} {
  verdict spare_report 0 $message
  puts "SPARES FAIL"
  exit 1
}

set used_ok 0
if {[lindex $argv 0] eq "-used-ok"} {
  set used_ok 1
  set argv [lrange $argv 1 end]
}
if {[llength $argv] < 2 || [llength $argv] > 3} {
  give_up "usage: spare_report.tcl \[-used-ok\] LEF_FILES DEF \[PLACED_DEF\]"
}
lassign $argv lef_files def_file placed_file

# ---------------------------------------------------------------------------
# LEF: sizes, classes and signal pins of the masters
# ---------------------------------------------------------------------------

set sizes   [dict create]
set classes [dict create]
set inputs  [dict create]
set outputs [dict create]
set site_height 0.0

proc read_lef {path} {
  global sizes classes inputs outputs site_height
  if {[catch {open $path} file]} {
    give_up "cannot read LEF $path"
  }
  set macro ""
  set site ""
  set pin ""
  set direction ""
  set use SIGNAL
  while {[gets $file line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO {
        set macro [lindex $words 1]
        dict set inputs $macro {}
        dict set outputs $macro {}
      }
      SITE {
        if {$macro eq ""} {
          set site [lindex $words 1]
        }
      }
      CLASS {
        if {$macro ne "" && $pin eq ""} {
          dict set classes $macro [string trimright [join [lrange $words 1 end]] " ;"]
        }
      }
      SIZE {
        if {$macro ne "" && $pin eq ""} {
          dict set sizes $macro [list [lindex $words 1] [lindex $words 3]]
        } elseif {$site ne ""} {
          set site_height [expr {max($site_height, [lindex $words 3])}]
        }
      }
      PIN {
        if {$macro ne ""} {
          set pin [lindex $words 1]
          set direction ""
          set use SIGNAL
        }
      }
      DIRECTION {
        set direction [lindex $words 1]
      }
      USE {
        if {$pin ne ""} {
          set use [lindex $words 1]
        }
      }
      END {
        set name [lindex $words 1]
        if {$pin ne "" && $name eq $pin} {
          if {$use eq "SIGNAL" && $direction eq "INPUT"} {
            dict lappend inputs $macro $pin
          } elseif {$use eq "SIGNAL" && $direction eq "OUTPUT"} {
            dict lappend outputs $macro $pin
          }
          set pin ""
        } elseif {$macro ne "" && $name eq $macro} {
          set macro ""
        } elseif {$site ne "" && $name eq $site} {
          set site ""
        }
      }
    }
  }
  close $file
}

if {[llength $lef_files] == 0} {
  give_up "no LEF files given"
}
foreach lef $lef_files {
  read_lef $lef
}
if {$site_height <= 0} {
  give_up "no site size in the LEF files"
}

# ---------------------------------------------------------------------------
# DEF: outline, rows, components and the nets of the spares
# ---------------------------------------------------------------------------

# Each component is {master status x y orient halo}, in DEF units. Nets
# are kept only where they touch a spare: pin_nets maps "instance pin" to
# its net, and net_pins a net to its pins.
proc read_def {path with_nets} {
  if {[catch {open $path} file]} {
    give_up "cannot read DEF $path"
  }
  fconfigure $file -encoding iso8859-1 -buffersize 1048576
  set def [dict create dbu 0 die {} rows {} components {} pin_nets {} net_pins {}]
  set components [dict create]
  set pin_nets [dict create]
  set net_pins [dict create]
  set rows {}
  set section ""
  set declared -1
  set found 0
  set name ""
  set collecting 0
  set connections ""
  while {[gets $file line] >= 0} {
    set line [string trimleft $line]

    # Nets: the connections come before the first "+" or the closing ";"
    if {$section eq "NETS"} {
      if {[string index $line 0] eq "-"} {
        set collecting 1
        set connections ""
        set name [lindex [split $line] 1]
        set line [string range $line [string length "- $name"] end]
      } elseif {!$collecting} {
        if {[string match "END NETS*" $line]} {
          break
        }
        continue
      }
      set end [string first + $line]
      if {$end < 0} {
        set end [string first ";" $line]
      }
      if {$end < 0} {
        append connections " " $line
        continue
      }
      append connections " " [string range $line 0 [expr {$end - 1}]]
      set collecting 0
      if {[string first spare_ $connections] >= 0} {
        foreach {all instance pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $connections] {
          dict set pin_nets "$instance $pin" $name
          dict lappend net_pins $name [list $instance $pin]
        }
      }
      continue
    }

    # Components, kept as each one's closing ";" is read
    if {$section eq "COMPONENTS"} {
      if {[string match "END COMPONENTS*" $line]} {
        if {$name ne ""} {
          dict set components $name [list $master $status $x $y $orient $halo]
        }
        set section ""
        if {!$with_nets} {
          break
        }
        continue
      }
      # Tcl's regular expressions are slow on these lines, so the fields
      # are found by string search and scan.
      if {[string index $line 0] eq "-" && [scan $line "- %s %s" name master] == 2} {
        incr found
        if {[dict exists $components $name]} {
          give_up "$path: component $name appears twice"
        }
        lassign {NONE 0 0 N {0 0 0 0}} status x y orient halo
      }
      if {$name eq ""} {
        continue
      }
      foreach placement {PLACED FIXED COVER} {
        set at [string first "+ $placement" $line]
        if {$at >= 0} {
          if {[scan [string range $line [expr {$at + [string length $placement] + 2}] end] " ( %d %d ) %s" x y orient] != 3} {
            give_up "$path: unread placement of $name"
          }
          set status $placement
        }
      }
      if {[string first "+ UNPLACED" $line] >= 0} {
        set status UNPLACED
      }
      set at [string first "+ HALO" $line]
      if {$at >= 0} {
        set rest [string map {SOFT ""} [string range $line [expr {$at + 6}] end]]
        if {[scan $rest "%d %d %d %d" left bottom right top] != 4} {
          give_up "$path: unread halo of $name"
        }
        set halo [list $left $bottom $right $top]
      }
      if {[string index [string trimright $line] end] eq ";"} {
        dict set components $name [list $master $status $x $y $orient $halo]
        set name ""
      }
      continue
    }

    # Sections that the report does not read
    if {$section eq "SKIP"} {
      if {[string match "END *" $line]} {
        set section ""
      }
      continue
    }

    switch -glob -- $line {
      "UNITS *" {
        regexp {^UNITS\s+DISTANCE\s+MICRONS\s+([0-9]+)} $line -> units
        dict set def dbu $units
      }
      "DIEAREA *" {
        if {[regexp {^DIEAREA\s+\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)\s*\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)} $line -> lx ly ux uy]} {
          dict set def die [list $lx $ly $ux $uy]
        }
      }
      "ROW *" {
        if {[regexp {^ROW\s+\S+\s+\S+\s+(-?[0-9]+)\s+(-?[0-9]+)\s+\S+\s+DO\s+([0-9]+)\s+BY\s+([0-9]+)\s+STEP\s+([0-9]+)\s+([0-9]+)} $line -> x y across up step_x step_y]} {
          lappend rows [list $x $y $across $up $step_x $step_y]
        }
      }
      "COMPONENTS *" {
        regexp {^COMPONENTS\s+([0-9]+)} $line -> declared
        set section COMPONENTS
        set name ""
      }
      "NETS *" {
        set section [expr {$with_nets ? "NETS" : "SKIP"}]
      }
      "PINS *" - "SPECIALNETS *" - "VIAS *" - "BLOCKAGES *" - "NONDEFAULTRULES *" - "REGIONS *" - "GROUPS *" {
        set section SKIP
      }
    }
  }
  close $file

  if {$declared < 0} {
    give_up "$path: no COMPONENTS section"
  }
  if {$found != $declared} {
    give_up "$path: $found components read, $declared declared"
  }
  if {[dict get $def dbu] == 0 || [llength [dict get $def die]] != 4 || [llength $rows] == 0} {
    give_up "$path: no units, die area or rows"
  }
  dict set def rows $rows
  dict set def components $components
  dict set def pin_nets $pin_nets
  dict set def net_pins $net_pins
  return $def
}

set def [read_def $def_file 1]
set dbu [dict get $def dbu]
set components [dict get $def components]

proc um {value} {
  expr {$value / double($::dbu)}
}

# Bounding box of a component in um
proc component_box {name} {
  global components sizes
  lassign [dict get $components $name] master status x y orient
  if {![dict exists $sizes $master]} {
    give_up "$name: master $master is in no LEF file"
  }
  lassign [dict get $sizes $master] width height
  if {$orient in {E W FE FW}} {
    lassign [list $height $width] width height
  }
  set lx [um $x]
  set ly [um $y]
  list $lx $ly [expr {$lx + $width}] [expr {$ly + $height}]
}

proc centre {name} {
  lassign [component_box $name] lx ly ux uy
  list [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}]
}

# ---------------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------------

# floorplan_geometry reads an odb block, so the DEF's die and core are
# handed to it as objects that answer the same calls.
set core_lx 1e12
set core_ly 1e12
set core_ux -1e12
set core_uy -1e12
foreach row [dict get $def rows] {
  lassign $row x y across up step_x step_y
  set core_lx [expr {min($core_lx, $x)}]
  set core_ly [expr {min($core_ly, $y)}]
  set core_ux [expr {max($core_ux, $x + $across * $step_x)}]
  set core_uy [expr {max($core_uy, $y + ($up - 1) * $step_y + round($site_height * $dbu))}]
}

proc rectangle {name box} {
  lassign $box lx ly ux uy
  proc $name {method} "dict get [list [dict create xMin $lx yMin $ly xMax $ux yMax $uy]] \$method"
  return $name
}

proc def_block {method} {
  switch -- $method {
    getDefUnits { return $::dbu }
    getDieArea  { return [rectangle die_box [dict get $::def die]] }
    getCoreArea { return [rectangle core_box [list $::core_lx $::core_ly $::core_ux $::core_uy]] }
  }
}

set plan [floorplan_geometry def_block]
set spine_lx [dict get $plan spine_lx]
set spine_ux [dict get $plan spine_ux]

# The loops over every component run inside procedures, which Tcl
# compiles. At global level they take minutes on a routed DEF.
proc find_macros {} {
  global components classes slots tables
  set slots {}
  set tables [dict create]
  dict for {name component} $components {
    set master [lindex $component 0]
    if {![dict exists $classes $master] || [dict get $classes $master] ne "BLOCK"} {
      continue
    }
    if {[regexp {u_slot([0-7])\.} $name]} {
      lappend slots $name
    } elseif {[regexp {u_(option_table[0-3]|protocol_table|routing_table)\.} $name -> table]} {
      dict set tables $table $name
    }
  }
}

find_macros
if {[llength $slots] != 8 || [dict size $tables] != 6} {
  give_up "found [llength $slots] head buffer and [dict size $tables] table macros, expected 8 and 6"
}

# Port band: north of the head buffer row's halos
set port_ly 0.0
foreach name $slots {
  set halo_top [um [lindex [dict get $components $name] 5 3]]
  set port_ly [expr {max($port_ly, [lindex [component_box $name] 3] + $halo_top)}]
}

# Channels: between the facing tables of a pair, up to the tables' top
set channels {}
foreach {west east} {option_table0 option_table1 protocol_table routing_table option_table2 option_table3} {
  set west_box [component_box [dict get $tables $west]]
  set east_box [component_box [dict get $tables $east]]
  lappend channels [list [lindex $west_box 2] [lindex $east_box 0] [expr {max([lindex $west_box 3], [lindex $east_box 3])}]]
}

proc region {x y} {
  global port_ly channels spine_lx spine_ux
  if {$y > $port_ly} {
    return port_band
  }
  foreach channel $channels {
    lassign $channel lx ux uy
    if {$x >= $lx && $x <= $ux && $y <= $uy} {
      return channels
    }
  }
  if {$x >= $spine_lx && $x < $spine_ux} {
    return spine
  }
  return rows
}

puts [format "regions: port band above %.2f um, spine %.2f to %.2f um, channels %s" $port_ly $spine_lx $spine_ux \
  [join [lmap channel $channels {format "%.2f to %.2f up to %.2f" {*}$channel}] ", "]]

# ---------------------------------------------------------------------------
# Spares and standard cells
# ---------------------------------------------------------------------------

# Standard cells are every core cell but the spares, fillers and taps.
proc sort_components {} {
  global components classes kinds spares clusters cells unread
  set spares [dict create]
  set clusters [dict create]
  set cells {}
  set unread {}
  dict for {name component} $components {
    set master [lindex $component 0]
    if {[string match spare_* $name]} {
      if {![regexp {^spare_([0-9]+_[0-9]+)_([a-z]+)([0-9]+)$} $name -> cluster kind n] || $kind ni $kinds} {
        lappend unread $name
        continue
      }
      lassign [centre $name] x y
      dict set spares $name [list $cluster $kind $n $master $x $y [region $x $y]]
      dict lappend clusters $cluster $name
      continue
    }
    if {![dict exists $classes $master]} {
      give_up "$name: master $master is in no LEF file"
    }
    if {[dict get $classes $master] in {BLOCK {CORE SPACER} {CORE WELLTAP}}} {
      continue
    }
    if {[lindex $component 1] ni {PLACED FIXED}} {
      give_up "$name is not placed"
    }
    lassign [centre $name] x y
    lappend cells [list $name $x $y [region $x $y]]
  }
}

sort_components
if {[dict size $spares] == 0} {
  give_up "no spare cells in $def_file"
}

# Counts by kind and region
set counts [dict create]
set masters [dict create]
dict for {name spare} $spares {
  lassign $spare cluster kind n master x y place
  dict incr counts "$kind $place"
  dict incr counts "$kind total"
  dict set masters $kind $master 1
}
puts ""
puts [format "%-6s %6s %6s %10s %9s %6s  %s" kind {*}$regions total masters]
foreach kind $kinds {
  set line [format "%-6s" $kind]
  foreach place [concat $regions total] {
    append line [format " %*d" [expr {$place eq "port_band" ? 10 : $place eq "channels" ? 9 : 6}] \
      [expr {[dict exists $counts "$kind $place"] ? [dict get $counts "$kind $place"] : 0}]]
  }
  append line "  " [expr {[dict exists $masters $kind] ? [join [lsort [dict keys [dict get $masters $kind]]]] : "-"}]
  puts $line
}
puts ""

# ---------------------------------------------------------------------------
# Clusters
# ---------------------------------------------------------------------------

set faults $unread
set full 0
set gates_only 0
dict for {cluster names} $clusters {
  set members [dict create]
  foreach name $names {
    dict set members [lindex [dict get $spares $name] 1][lindex [dict get $spares $name] 2] 1
  }
  set wanted [expr {[dict exists $members dff0] || [dict exists $members dff1] ? $full_cluster : $gate_cluster}]
  set missing {}
  dict for {kind count} $wanted {
    for {set n 0} {$n < $count} {incr n} {
      if {[dict exists $members $kind$n]} {
        dict unset members $kind$n
      } else {
        lappend missing $kind$n
      }
    }
  }
  if {[llength $missing]} {
    lappend faults "spare_$cluster lacks [join $missing]"
  }
  if {[dict size $members]} {
    lappend faults "spare_$cluster has extra [join [dict keys $members]]"
  }
  if {[llength $missing] == 0 && [dict size $members] == 0} {
    incr [expr {$wanted eq $full_cluster ? "full" : "gates_only"}]
  }
}
dict for {name spare} $spares {
  if {[lindex $spare 1] eq "dff" && [lindex $spare 6] ni $flop_regions} {
    lappend faults "$name in the [lindex $spare 6]"
  }
}
verdict spare_clusters [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [listed $faults] : \
  "[dict size $clusters] clusters ($full full, $gates_only of gates only), [dict size $spares] cells"}]

set faults {}
dict for {name spare} $spares {
  if {[lindex [dict get $components $name] 1] ne "FIXED"} {
    lappend faults "$name [lindex [dict get $components $name] 1]"
  }
}
verdict spare_fixed [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [listed $faults] : "all [dict size $spares] FIXED"}]

# ---------------------------------------------------------------------------
# Ties and use
# ---------------------------------------------------------------------------

set pin_nets [dict get $def pin_nets]
set net_pins [dict get $def net_pins]

proc net_of {instance pin} {
  if {[dict exists $::pin_nets "$instance $pin"]} {
    return [dict get $::pin_nets "$instance $pin"]
  }
  return ""
}

set tie_nets [dict create]
dict for {name spare} $spares {
  lassign $spare cluster kind n master
  if {$kind eq "tie"} {
    dict set tie_nets $cluster [net_of $name [lindex [dict get $outputs $master] 0]]
  }
}

set tie_faults {}
set used {}
dict for {name spare} $spares {
  lassign $spare cluster kind n master
  set tie_net [expr {[dict exists $tie_nets $cluster] ? [dict get $tie_nets $cluster] : ""}]
  if {$kind eq "tie"} {
    if {$tie_net eq ""} {
      lappend tie_faults "$name drives no net"
      continue
    }
    set others {}
    foreach pin [dict get $net_pins $tie_net] {
      if {![string match spare_${cluster}_* [lindex $pin 0]]} {
        lappend others [join $pin /]
      }
    }
    if {[llength $others]} {
      lappend used [list $name $master "$tie_net also ties [lrange $others 0 4]"]
    }
    continue
  }
  if {![dict exists $inputs $master]} {
    give_up "$name: master $master is in no LEF file"
  }
  set foreign {}
  foreach pin [concat [dict get $inputs $master] [dict get $outputs $master]] {
    if {$kind eq "dff" && $pin in $flop_chain_pins} {
      continue
    }
    set net [net_of $name $pin]
    if {$net eq "" && $pin in [dict get $inputs $master]} {
      lappend tie_faults "$name $pin open"
    } elseif {$net ne "" && $net ne $tie_net} {
      lappend foreign "$pin on $net"
    }
  }
  if {[llength $foreign]} {
    lappend used [list $name $master [join $foreign ", "]]
  }
}
verdict spare_ties [expr {[llength $tie_faults] == 0}] [expr {[llength $tie_faults] ? [listed $tie_faults] : \
  "every tie cell drives its cluster's inputs, no input open"}]

foreach entry [lsort -index 0 $used] {
  puts [format "used  %-24s %-22s %s" {*}$entry]
}
if {$used_ok} {
  verdict spare_used 1 "[llength $used] of [dict size $spares] spares used, as the metal-only revision may"
} else {
  verdict spare_used [expr {[llength $used] == 0}] [expr {[llength $used] ? \
    "[llength $used] spares used: [listed [lmap entry $used {lindex $entry 0}]]" : "none of [dict size $spares] spares used"}]
}

# ---------------------------------------------------------------------------
# Distance to the nearest spare of each kind
# ---------------------------------------------------------------------------

# Cells are taken in 5 um bins. Each bin keeps only the spares that can
# be nearest to a point inside it: those no further from the bin than the
# nearest spare's distance to the bin's far corner. Spares are looked up
# in 10 um buckets, ring by ring outward from the bin.
set bin    5.0
set bucket 10.0

dict for {name spare} $spares {
  lassign $spare cluster kind n master x y
  lappend buckets($kind,[expr {int($x / $bucket)}],[expr {int($y / $bucket)}]) [list $x $y]
  lappend points($kind) [list $x $y]
}

proc candidates {kind i j} {
  global bin bucket buckets
  set lx [expr {$i * $bin}]
  set ly [expr {$j * $bin}]
  set ux [expr {$lx + $bin}]
  set uy [expr {$ly + $bin}]
  set home_i [expr {int($lx / $bucket)}]
  set home_j [expr {int($ly / $bucket)}]
  set found {}
  set nearest_far 1e12
  for {set ring 0} {$ring < 40 && ($ring - 1) * $bucket <= $nearest_far} {incr ring} {
    for {set bi [expr {$home_i - $ring}]} {$bi <= $home_i + $ring} {incr bi} {
      for {set bj [expr {$home_j - $ring}]} {$bj <= $home_j + $ring} {incr bj} {
        if {max(abs($bi - $home_i), abs($bj - $home_j)) != $ring || ![info exists buckets($kind,$bi,$bj)]} {
          continue
        }
        foreach point $buckets($kind,$bi,$bj) {
          lassign $point x y
          set far_x [expr {max(abs($x - $lx), abs($x - $ux))}]
          set far_y [expr {max(abs($y - $ly), abs($y - $uy))}]
          set nearest_far [expr {min($nearest_far, hypot($far_x, $far_y))}]
          lappend found $point
        }
      }
    }
  }
  set kept {}
  foreach point $found {
    lassign $point x y
    set near_x [expr {$x < $lx ? $lx - $x : $x > $ux ? $x - $ux : 0.0}]
    set near_y [expr {$y < $ly ? $ly - $y : $y > $uy ? $y - $uy : 0.0}]
    if {hypot($near_x, $near_y) <= $nearest_far} {
      lappend kept $point
    }
  }
  return [list $nearest_far $kept]
}

# No cell of a bin is further from a spare than the bin's nearest_far,
# so a bin that cannot beat the largest distance found so far is passed.
proc largest_distances {} {
  global cells kinds flop_regions points bin largest cell_counts
  set largest [dict create]
  set cell_counts [dict create]
  set bins [dict create]
  foreach cell $cells {
    lassign $cell name x y place
    dict incr cell_counts $place
    dict lappend bins "[expr {int($x / $bin)}] [expr {int($y / $bin)}]" $cell
  }
  foreach kind $kinds {
    if {![info exists points($kind)]} {
      continue
    }
    foreach place [dict keys $cell_counts] {
      set worst($place) -1.0
    }
    dict for {key members} $bins {
      lassign [candidates $kind {*}$key] nearest_far kept
      foreach cell $members {
        lassign $cell name x y place
        if {($kind eq "dff" && $place ni $flop_regions) || $nearest_far <= $worst($place)} {
          continue
        }
        set distance 1e12
        foreach point $kept {
          set distance [expr {min($distance, hypot($x - [lindex $point 0], $y - [lindex $point 1]))}]
        }
        if {$distance > $worst($place)} {
          set worst($place) $distance
          dict set largest "$kind $place" [list $distance $name $x $y]
        }
      }
    }
  }
}

largest_distances

foreach kind $kinds {
  foreach place $regions {
    if {$kind eq "dff" && $place ni $flop_regions} {
      continue
    }
    set bound [dict get $bounds $place]
    set label [format "%-4s %-9s" $kind $place]
    if {![info exists points($kind)]} {
      verdict spare_distance 0 "$label no spare of this kind"
    } elseif {![dict exists $cell_counts $place]} {
      verdict spare_distance 0 "$label no standard cell in the region"
    } else {
      lassign [dict get $largest "$kind $place"] distance name x y
      verdict spare_distance [expr {$distance <= $bound}] \
        [format "%s %5.1f um, bound %4.1f um, furthest %s at (%.2f, %.2f)" $label $distance $bound $name $x $y]
    }
  }
}

# ---------------------------------------------------------------------------
# Same spares as placed
# ---------------------------------------------------------------------------

proc compare_placed {placed_file} {
  global components spares
  set placed [dict get [read_def $placed_file 0] components]
  set faults {}
  set placed_count 0
  dict for {name component} $placed {
    if {![string match spare_* $name]} {
      continue
    }
    incr placed_count
    if {![dict exists $components $name]} {
      lappend faults "$name removed"
      continue
    }
    lassign $component master status x y orient
    lassign [dict get $components $name] final_master final_status final_x final_y final_orient
    if {$final_master ne $master} {
      lappend faults "$name $master became $final_master"
    }
    if {"$final_x $final_y $final_orient" ne "$x $y $orient"} {
      lappend faults "$name moved from ($x $y $orient) to ($final_x $final_y $final_orient)"
    }
  }
  dict for {name spare} $spares {
    if {![dict exists $placed $name]} {
      lappend faults "$name added"
    }
  }
  if {$placed_count == 0} {
    verdict spare_same 0 "no spares in $placed_file"
  } else {
    verdict spare_same [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [listed $faults] : \
      "all $placed_count spares as placed: names, masters, places and orientations"}]
  }
}

if {$placed_file ne ""} {
  compare_placed $placed_file
}

puts [expr {$failed ? "SPARES FAIL" : "SPARES PASS"}]
exit [expr {$failed ? 1 : 0}]

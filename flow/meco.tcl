# ===========================================================================
# meco.tcl   Metal-only change on the base revision's spare cells
# ===========================================================================

# Each cell of the netlist patch takes a free spare of its kind near the
# pins that it joins. Spare inputs leave their tie nets, base D pins move
# to the patch's outputs, and only the nets whose pins changed are routed
# again. No cell is added, removed, moved or resized.

read_db $::env(MECO_BASE_DB)

set block [ord::get_db_block]
set out   $::env(MECO_REPORT_DIR)
file mkdir $out
set log [open $out/meco.log w]

proc note {text} {
  puts $::log $text
  puts $text
}

# ---------------------------------------------------------------------------
# Base registers and spares
# ---------------------------------------------------------------------------

set registers [dict create]
set spares    [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^spare_[0-9]+_[0-9]+_([a-z]+)[0-9]+$} $name -> kind]} {
    dict set spares $name [list $kind $inst]
    continue
  }
  set cut [string first "\$" $name]
  if {$cut > 0 && [[$inst getMaster] isSequential]} {
    dict lappend registers [string range $name 0 [expr {$cut - 1}]] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1} {
    error "meco: no single base flip-flop for register $name"
  }
  return [lindex [dict get $::registers $name] 0]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A spare is free while every input is on its cluster's tie net
proc tie_net {inst} {
  set name [$inst getName]
  regexp {^(spare_[0-9]+_[0-9]+)_} $name -> prefix
  return [$::block findNet ${prefix}_low]
}

proc is_free {inst} {
  set low [tie_net $inst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne $low} {
      set pin [[$iterm getMTerm] getName]
      if {![string match SDFH* [[$inst getMaster] getName]] || $pin eq "D"} {
        return 0
      }
    }
  }
  return 1
}

set free [dict create]
dict for {name entry} $spares {
  lassign $entry kind inst
  if {$kind ne "tie" && [is_free $inst]} {
    dict lappend free $kind $inst
  }
}
note "Free spares: [join [lmap kind [lsort [dict keys $free]] {format "%s %d" $kind [llength [dict get $free $kind]]}] {, }]"

# ---------------------------------------------------------------------------
# Netlist patch
# ---------------------------------------------------------------------------

# The patch is a flat netlist of the spares' masters, one instance per
# statement, with a plain flip-flop for each spare one.
set kinds {
  NAND2x1_ASAP7_75t_L nand  NOR2x1_ASAP7_75t_L nor  INVx2_ASAP7_75t_L inv
  BUFx2_ASAP7_75t_L buf  BUFx4_ASAP7_75t_L buf  AOI22x1_ASAP7_75t_L aoi
  OAI22x1_ASAP7_75t_L oai  XOR2x2_ASAP7_75t_L xor  XNOR2x2_ASAP7_75t_L xnor
  DFFHQNx1_ASAP7_75t_L dff
}

set text [read [open $::env(MECO_PATCH_NETLIST)]]
regsub -all {//[^\n]*} $text {} text
regsub -all {/\*.*?\*/} $text {} text
set cells {}
set aliases [dict create]
foreach statement [split [string map {";" "\x01"} $text] "\x01"] {
  set statement [string trim [regsub -all {\s+} $statement " "]]
  if {[regexp {^assign (\S+) = (\S+)$} $statement -> left right]} {
    dict set aliases [string map {\\ ""} $left] [string map {\\ ""} $right]
    continue
  }
  if {![regexp {^(\S+) (\\?\S+) \((.*)\)$} $statement -> master name body]} {
    continue
  }
  if {![dict exists $kinds $master]} {
    if {[lsearch {module input output wire endmodule} $master] < 0} {
      error "meco: the patch uses $master, which has no spare"
    }
    continue
  }
  set pins {}
  foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $body] {
    dict set pins $pin [string map {\\ "" " " ""} $net]
  }
  lappend cells [list $name $master $pins]
}
note "Patch: [llength $cells] cells"

# ---------------------------------------------------------------------------
# Ports of the patch on the base netlist
# ---------------------------------------------------------------------------

# Map lines: port[bit] kind register. qn reads the register's QN net, d
# as an input reads the net now on its D pin, and d as an output drives
# that D pin in place of it.
set port_nets [dict create]
set d_outputs [dict create]
set outputs {}
regsub -all {//[^\n]*} $text {} header
foreach {- direction range names} [regexp -all -inline {(input|output)\s+(?:logic\s+|wire\s+)?(\[[0-9]+:[0-9]+\])?\s*([^;]+);} $header] {
  if {$direction eq "output"} {
    foreach port [split $names ", "] {
      if {$port ne ""} {
        lappend outputs $port
      }
    }
  }
}

set map [open $::env(MECO_PATCH_MAP)]
while {[gets $map line] >= 0} {
  set line [string trim [regsub {#.*} $line ""]]
  if {$line eq ""} {
    continue
  }
  if {[llength $line] != 3} {
    error "meco: map line '$line' is not port, kind and register"
  }
  lassign $line port kind name
  set base [regsub {\[[0-9]+\]$} $port ""]
  set inst [register $name]
  switch $kind {
    qn {
      dict set port_nets $port [[$inst findITerm QN] getNet]
    }
    d {
      if {[lsearch $outputs $base] >= 0} {
        dict set d_outputs $port $inst
      } else {
        dict set port_nets $port [[$inst findITerm D] getNet]
      }
    }
    default {
      error "meco: map line '$line' has kind $kind, not qn or d"
    }
  }
}
close $map

# A register's QN net often drives a buffer tree, and a long wire from the
# register itself would load a path that has little slack (the reset's
# QN took 17 ps off the reset paths so). Each patch pin therefore takes
# the nearest net of that tree with the QN net's polarity: behind buffers
# or pairs of inverters, up to six cells deep.
proc copies {net} {
  set found [list $net]
  set frontier [list [list $net 0 0]]
  while {[llength $frontier]} {
    set frontier [lassign $frontier entry]
    lassign $entry current inverted depth
    if {$depth >= 6} {
      continue
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match spare_* [$inst getName]] || ![regexp {^(BUF|INV)x} $master -> kind]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      set next_inverted [expr {$inverted ^ ($kind eq "INV")}]
      if {!$next_inverted} {
        lappend found $output
      }
      lappend frontier [list $output $next_inverted [expr {$depth + 1}]]
    }
  }
  return $found
}

set port_copies [dict create]
dict for {port net} $port_nets {
  dict set port_copies $port [copies $net]
}

proc driver_centre {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [$iterm getInst]]
    }
  }
  return {}
}

proc nearest_copy {port inst} {
  lassign [centre $inst] x y
  set best ""
  set best_distance 0
  foreach net [dict get $::port_copies $port] {
    set point [driver_centre $net]
    if {$point eq ""} {
      continue
    }
    set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# ---------------------------------------------------------------------------
# Choice of spares
# ---------------------------------------------------------------------------

# A cell goes to the nearest free spare of its kind from the centre of
# the base pins that it joins, and then once more from the centre of all
# its pins, the other patch cells' included.
proc resolve {net} {
  while {[dict exists $::aliases $net]} {
    set net [dict get $::aliases $net]
  }
  return $net
}

proc anchor_points {cell} {
  lassign $cell name master pins
  set points {}
  dict for {pin net} $pins {
    set net [resolve $net]
    if {[dict exists $::port_nets $net]} {
      set nearest {}
      foreach copy [dict get $::port_copies $net] {
        set point [driver_centre $copy]
        if {$point ne ""} {
          lappend nearest $point
        }
      }
      lappend points {*}$nearest
    }
    if {[dict exists $::d_outputs $net]} {
      lappend points [centre [dict get $::d_outputs $net]]
    }
    foreach other $::cells {
      if {[lindex $other 0] eq $name || ![dict exists $::chosen [lindex $other 0]]} {
        continue
      }
      if {[lsearch [lmap n [dict values [lindex $other 2]] {resolve $n}] $net] >= 0} {
        lappend points [centre [dict get $::chosen [lindex $other 0]]]
      }
    }
  }
  return $points
}

proc nearest {kind points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set x [expr {$sum_x / max(1, [llength $points])}]
  set y [expr {$sum_y / max(1, [llength $points])}]
  set best ""
  set best_distance 1e30
  foreach inst [dict get $::free $kind] {
    lassign [centre $inst] sx sy
    set distance [expr {hypot($sx - $x, $sy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "meco: no free spare of kind $kind"
  }
  return $best
}

proc take {kind inst} {
  set list [dict get $::free $kind]
  dict set ::free $kind [lsearch -all -inline -not -exact $list $inst]
}

set chosen [dict create]
foreach pass {base all} {
  foreach cell $cells {
    lassign $cell name master pins
    set kind [dict get $kinds $master]
    if {[dict exists $chosen $name]} {
      dict lappend free $kind [dict get $chosen $name]
      dict unset chosen $name
    }
    set points [anchor_points $cell]
    if {$pass eq "base" && [llength $points] == 0} {
      set points [list [list [expr {[[$block getCoreArea] xMax] / 2}] [expr {[[$block getCoreArea] yMax] / 2}]]]
    }
    set inst [nearest $kind $points]
    take $kind $inst
    dict set chosen $name $inst
  }
}

# ---------------------------------------------------------------------------
# Snapshot of every net
# ---------------------------------------------------------------------------

proc net_signature {net} {
  lsort [lmap iterm [$net getITerms] {format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

set signatures [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set signatures [$net getName] [net_signature $net]
  }
}

global_route -start_incremental

# ---------------------------------------------------------------------------
# Nets of the patch
# ---------------------------------------------------------------------------

# A spare flip-flop's QN net is a stage of its scan chain already, so the
# patch's net on it joins that net.
set nets [dict create]
foreach cell $cells {
  lassign $cell name master pins
  if {[dict get $kinds $master] eq "dff"} {
    dict set nets [resolve [dict get $pins QN]] [[[dict get $chosen $name] findITerm QN] getNet]
  }
}

proc patch_net {net} {
  set net [resolve $net]
  if {[dict exists $::port_nets $net]} {
    return [dict get $::port_nets $net]
  }
  if {![dict exists $::nets $net]} {
    set name "meco_[string map {[ _ ] "" . _} $net]"
    set created [odb::dbNet_create $::block $name]
    if {$created eq "NULL"} {
      error "meco: net $name exists already"
    }
    dict set ::nets $net $created
  }
  return [dict get $::nets $net]
}

# The spares and their tie nets are dont_touch, which holds off repair
# and this stage alike, so it is lifted while they are rewired.
foreach inst [dict values $chosen] {
  $inst setDoNotTouch 0
  [tie_net $inst] setDoNotTouch 0
}

foreach cell $cells {
  lassign $cell name master pins
  set inst [dict get $chosen $name]
  dict for {pin net} $pins {
    if {[dict get $kinds $master] eq "dff" && $pin eq "CLK"} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "meco: [$inst getName] has no pin $pin"
    }
    if {[string match "1'*1" $net]} {
      error "meco: $name takes a constant 1, which no spare ties"
    }
    if {$net in {1'b0 1'h0}} {
      $iterm disconnect
      $iterm connect [tie_net $inst]
      continue
    }
    if {[dict get $kinds $master] eq "dff" && $pin eq "QN"} {
      continue
    }
    $iterm disconnect
    set resolved [resolve $net]
    if {[dict exists $port_copies $resolved]} {
      set copy [nearest_copy $resolved $inst]
      $iterm connect $copy
      if {$copy ne [dict get $port_nets $resolved]} {
        note [format "tap    %-28s %s on %s, a copy of %s" [$inst getName] $pin [$copy getName] \
          [[dict get $port_nets $resolved] getName]]
      }
    } else {
      $iterm connect [patch_net $net]
    }
  }
  note [format "spare  %-28s %-22s for %s" [$inst getName] [[$inst getMaster] getName] $name]
}

foreach inst [dict values $chosen] {
  $inst setDoNotTouch 1
  [tie_net $inst] setDoNotTouch 1
}

dict for {port inst} $d_outputs {
  set d [$inst findITerm D]
  set old [[$d getNet] getName]
  $d disconnect
  $d connect [patch_net $port]
  note [format "rewired  %s/D from %s to %s" [$inst getName] $old [[$d getNet] getName]]
}

# ---------------------------------------------------------------------------
# Routing of the changed nets
# ---------------------------------------------------------------------------

set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} {
    continue
  }
  if {[$net getSigType] eq "CLOCK"} {
    error "meco: clock net $name would be routed again"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend touched $name
}
set touched_sorted [lsort $touched]
set touched_file [open $out/touched_nets.txt w]
foreach name [lsort $touched] {
  puts $touched_file $name
  note "net  $name"
}
close $touched_file
note "Spares used: [dict size $chosen]"
note "Nets changed: [llength $touched]"

# The router moves sound wires to make way for the changed nets, clock
# wires too, and neither dont_touch nor a seed keeps it off them. Every
# clock net whose wires come within 20 um of a changed cell is therefore
# held as special wiring, which the router treats as fixed, and gets its
# own wire back after the route.
set margin [expr {20 * [$block getDefUnits]}]
set region_lx 1e12
set region_ly 1e12
set region_ux -1e12
set region_uy -1e12
foreach name $touched {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    set region_lx [expr {min($region_lx, [$box xMin] - $margin)}]
    set region_ly [expr {min($region_ly, [$box yMin] - $margin)}]
    set region_ux [expr {max($region_ux, [$box xMax] + $margin)}]
    set region_uy [expr {max($region_uy, [$box yMax] + $margin)}]
  }
}

set held_clocks {}
set held_shapes 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  set box [$wire getBBox]
  if {[$box xMax] < $region_lx || [$box xMin] > $region_ux || [$box yMax] < $region_ly || [$box yMin] > $region_uy} {
    continue
  }
  set special [odb::dbSWire_create $net FIXED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set via_box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$via_box xMin]}] [expr {[$shape yMin] - [$via_box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_detach $wire
  $net setSpecial
  lappend held_clocks $net $wire
}
note "Clock nets held as special wiring: [expr {[llength $held_clocks] / 2}] with $held_shapes shapes"

# Held clock wires still couple to a changed net routed beside them. One
# tapped copy, rerouted along two trunk nets of a gated branch, added
# 1.2 fF to each and moved two scan ports' arcs by 1.5 ps at SS. The
# changed nets therefore keep twice the spacing on the clock's layers,
# for this route only. The rule is taken off the nets after the route;
# the database has no call that deletes a rule, so the DEF still declares
# it, used by no net.
create_ndr -name meco_spacing -spacing {M4:M7 *2}
foreach name $touched {
  assign_ndr -ndr meco_spacing -net $name
}
note "Changed nets routed at twice the spacing on M4 to M7: [llength $touched]"


global_route -end_incremental
detailed_route -output_drc $out/meco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -first_nets $touched -verbose 1

foreach name $touched {
  [$block findNet $name] setNonDefaultRule NULL
}
foreach {net wire} $held_clocks {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
  $wire attach $net
}
global_connect
check_placement -verbose

close $log
write_db $::env(MECO_DB_OUT)

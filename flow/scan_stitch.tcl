# ===========================================================================
# scan_stitch.tcl   Scan chains stitched by location, scan_en tree
# ===========================================================================

# Runs after the first global placement. The scan flops are cut into 16
# strips of equal count from west to east, so chain i lies in strip i,
# above the pins scan_in[i] and scan_out[i] on the south edge. Each chain
# climbs the west half of its strip and comes down the east half, so both
# its ends are near the south edge. ASAP7 scan flops have only QN, so
# every stage of a chain inverts.

set block [ord::get_db_block]
set db    [ord::get_db]
set chains 16

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ---------------------------------------------------------------------------
# Flops into strips
# ---------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [centre $inst] x y
    lappend flops [list $x $y $inst]
  }
}
if {[llength $flops] < $chains} {
  error "scan stitch: only [llength $flops] scan flops"
}
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]

set strip_bounds {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last  [expr {($chain + 1) * $count / $chains - 1}]
  set strip [lrange $flops $first $last]
  lappend strip_bounds [lindex $strip end 0]

  # Up the west half, down the east half
  set half [expr {[llength $strip] / 2}]
  set up   [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
  dict set order $chain [lmap entry [concat $up $down] {lindex $entry 2}]
}

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------

# Each scan port gets a buffer of its own beside the pin, as the other
# ports got theirs before global placement.
proc port_buffer {block master bterm name} {
  set buffer [odb::dbInst_create $block $master $name]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + 1000}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

set port_master [$db findMaster BUFx4_ASAP7_75t_L]
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $port_net
  }
  set buffer [port_buffer $block $port_master $scan_in "scan_in_buffer_$chain"]
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $previous

  foreach inst [dict get $order $chain] {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The port's tie cell goes once the chain drives scan_out.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads [lmap iterm [$tied getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    if {[llength $loads] == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
  set buffer [port_buffer $block $port_master $scan_out "scan_out_buffer_$chain"]
  set port_net [odb::dbNet_create $block "scan_out_buffered_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $scan_out connect $port_net
}

# ---------------------------------------------------------------------------
# scan_en buffer tree
# ---------------------------------------------------------------------------

# Loads are taken in chain order, clock gates by their strip, and every
# group of 24 gets a buffer at its centre. The groups' buffers are grouped
# the same way, up to a single root on the port's net.

proc strip_of {x bounds} {
  set strip 0
  foreach bound $bounds {
    if {$x <= $bound} {
      return $strip
    }
    incr strip
  }
  return [expr {$strip - 1}]
}

set rank {}
dict for {chain insts} $order {
  set position 0
  foreach inst $insts {
    dict set rank [$inst getName] [list $chain $position]
    incr position
  }
}

# Timing-driven placement may have buffered scan_en already. Its buffers
# and inverter pairs are taken out first, so that the tree follows the
# chains.
set scan_enable [[$block findBTerm scan_en] getNet]
set frontier [list [list $scan_enable 0]]
set sinks {}
set removed {}
while {[llength $frontier]} {
  set frontier [lassign $frontier entry]
  lassign $entry net inversions
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)x} $master -> kind]} {
      set output [[$inst findITerm Y] getNet]
      lappend frontier [list $output [expr {$inversions + ($kind eq "INV")}]]
      lappend removed $inst
    } else {
      if {$inversions % 2} {
        error "scan stitch: [$inst getName] takes scan_en inverted"
      }
      lappend sinks $iterm
    }
  }
}
foreach inst $removed {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $scan_enable
}

set loads {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  lassign [centre $inst] x y
  if {[dict exists $rank [$inst getName]]} {
    lassign [dict get $rank [$inst getName]] chain position
  } else {
    set chain [strip_of $x $strip_bounds]
    set position $y
  }
  lappend loads [list $chain $position $x $y $iterm]
}
set loads [lsort -integer -index 0 [lsort -real -index 1 $loads]]

proc add_buffer {block master name sinks} {
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $name]
  [$buffer findITerm Y] connect $net
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    lassign $sink chain position x y iterm
    $iterm disconnect
    $iterm connect $net
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {round($sum_x / [llength $sinks])}]
  set y [expr {round($sum_y / [llength $sinks])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list [lindex $sinks 0 0] [lindex $sinks 0 1] $x $y [$buffer findITerm A]]
}

set group 24
set leaf [$db findMaster BUFx4_ASAP7_75t_L]
set level 0
while {[llength $loads] > 1} {
  set next {}
  for {set first 0} {$first < [llength $loads]} {incr first $group} {
    set sinks [lrange $loads $first [expr {$first + $group - 1}]]
    lappend next [add_buffer $block $leaf "scan_en_tree_${level}_[llength $next]" $sinks]
  }
  set loads $next
  incr level
}
lassign [lindex $loads 0] chain position x y top
$top disconnect
$top connect $scan_enable

global_connect
puts "Scan stitch: $count flops in $chains chains, scan_en tree of $level levels."

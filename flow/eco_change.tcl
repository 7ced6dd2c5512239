# ===========================================================================
# eco_change.tcl   ECO revision on the base revision's routed database
# ===========================================================================

# Adds the ECO's flip-flops and the cells of its netlist patch to the base
# revision's final database, joins them to existing clock leaves and scan
# chains, repairs the paths through them and routes the changed nets. No
# base cell moves, and macros, supply wiring and clock tree stay as they
# are.

source [file join [file dirname [info script]] open_stage.tcl]

set block  [ord::get_db_block]
set db     [ord::get_db]
set prefix eco_

# The repairs keep to the cells that the flow uses
set_dont_use $::env(ECO_DONT_USE)

# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------

proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name in the base database"
  }
  return $inst
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "ECO: [$inst getName] has no pin $name"
  }
  return $iterm
}

# Base registers by the name that synthesis gives them, whatever the
# suffix of their flip-flop kind
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  set cut [string first "\$" $name]
  if {$cut > 0 && [[$inst getMaster] isSequential]} {
    dict lappend registers [string range $name 0 [expr {$cut - 1}]] $inst
  }
}

# The database keeps the escapes of the netlist's names, as in
# option_action\[0\], and new cells are named alike.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc register {name} {
  if {![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1} {
    error "ECO: no single base flip-flop for register $name"
  }
  return [lindex [dict get $::registers $name] 0]
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "ECO: net $name exists already"
  }
  return $net
}

proc pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ---------------------------------------------------------------------------
# Snapshot of the base
# ---------------------------------------------------------------------------

# A net is routed again when its pins change or one of its cells is new,
# resized or moved.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]"
  }
  return [lsort $pins]
}

set signatures [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set signatures [$net getName] [net_signature $net]
  }
}
set base_signatures $signatures
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set base_nets_before [dict create]
foreach net [$block getNets] {
  dict set base_nets_before [$net getName] 1
}

global_route -start_incremental

# ---------------------------------------------------------------------------
# New registers
# ---------------------------------------------------------------------------

# Each new register takes the clock of a base register that the RTL clocks
# alike (option_read on clk, the rank 9 wait registers behind the lookup's
# rank 9 gate, option_action behind its rank 11 gate), and is placed at a
# base register that its logic serves: the option action register of its
# bit, or the clock reference.
set flop_master [[[register u_policy_lookup.option_action\[0\]] getMaster] getName]
set new_flops {
  u_policy_lookup.multicast9$_DFFE_PP_      u_policy_lookup.upper_type_wait[16] u_policy_lookup.upper_type_wait[16]
  u_policy_lookup.multicast10$_DFF_P_       u_policy_lookup.option_read[0]      u_policy_lookup.option_read[0]
  u_policy_lookup.option_multicast$_DFF_P_  u_policy_lookup.option_action[0]    u_policy_lookup.option_action[0]
}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend new_flops "u_policy_lookup.type_code10\[$bit\]\$_DFF_P_" u_policy_lookup.option_read\[0\] \
    u_policy_lookup.option_action\[$bit\]
  lappend new_flops "u_policy_lookup.option_code\[$bit\]\$_DFF_P_" u_policy_lookup.option_action\[0\] \
    u_policy_lookup.option_action\[$bit\]
}

set flops [dict create]
foreach {name reference anchor} $new_flops {
  set inst [odb::dbInst_create $block [$db findMaster $flop_master] [escaped $name]]
  if {$inst eq "NULL"} {
    error "ECO: cannot create $name"
  }
  dict set flops $name [list $inst [register $reference] [register $anchor]]
}

# The register that a port of the patch names: a base register's QN net,
# the net on a base register's D pin, or a pin of a new register
proc flop {short} {
  dict for {name value} $::flops {
    if {[string first "$short\$" $name] == 0} {
      return [lindex $value 0]
    }
  }
  error "ECO: no new register $short"
}

# ---------------------------------------------------------------------------
# Ports of the netlist patch
# ---------------------------------------------------------------------------

# Each entry: port, bit, kind, register. Kinds: qn reads a register's
# output, d_in reads the net now on its D pin, d_out drives its D pin.
set ports {}
for {set bit 0} {$bit < 8} {incr bit} {
  set slot [expr {$bit / 2}]
  set type_bit [expr {8 * $slot + 6 + $bit % 2}]
  lappend ports sel_type_n      $bit qn    "base u_option_selector.sel_type\[$type_bit\]"
  lappend ports destination_n   $bit qn    "base u_beat_pipeline.g_rank\[8\].g_slot\[3\].slot_data\[$bit\]"
  lappend ports type_code10_d   $bit d_out "new u_policy_lookup.type_code10\[$bit\]"
  lappend ports type_code10_n   $bit qn    "new u_policy_lookup.type_code10\[$bit\]"
  lappend ports action_d        $bit d_in  "base u_policy_lookup.option_action\[$bit\]"
  lappend ports action_new_d    $bit d_out "base u_policy_lookup.option_action\[$bit\]"
  lappend ports option_code_d   $bit d_out "new u_policy_lookup.option_code\[$bit\]"
  lappend ports option_code_n   $bit qn    "new u_policy_lookup.option_code\[$bit\]"
}
for {set slot 0} {$slot < 4} {incr slot} {
  lappend ports read_n $slot qn "base u_policy_lookup.option_read\[$slot\]"
  lappend ports hit_n  $slot qn "base u_policy_lookup.option_action\[[expr {2 * $slot + 1}]\]"
  for {set later 0} {$later < 4} {incr later} {
    set bit [expr {4 * $slot + $later}]
    lappend ports option_first_n $bit qn "base u_verdict_merge.order11\[[expr {30 + $bit}]\]"
  }
}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend ports held_reason_d        $bit d_in  "base u_verdict_merge.held_reason\[$bit\]"
  lappend ports held_reason_new_d    $bit d_out "base u_verdict_merge.held_reason\[$bit\]"
  lappend ports verdict_reason_d     $bit d_in  "base u_verdict_merge.verdict\[[expr {24 + $bit}]\]"
  lappend ports verdict_reason_new_d $bit d_out "base u_verdict_merge.verdict\[[expr {24 + $bit}]\]"
}

# The sideband of rank k is bits 18 k to 18 k + 17 of the side register:
# valid at 17, first at 16, last at 15, cfg at 14 and the limit from 5
# to 11, of which the patch reads bits 6 to 3 (8 to 11). Reasons 11 to 14 leave reason bits 5 and 4 at 0, as reason 1
# does, so only bits 3 to 0 of held_reason and the verdict change.
for {set bit 0} {$bit < 4} {incr bit} {
  lappend ports limit11_n $bit qn "base u_ingress_stage.side\[[expr {206 + $bit}]\]"
}
lappend ports \
  rst_n              - qn    "base u_ingress_stage.rst" \
  first8_n           - qn    "base u_ingress_stage.side\[160\]" \
  valid11_n          - qn    "base u_ingress_stage.side\[215\]" \
  first11_n          - qn    "base u_ingress_stage.side\[214\]" \
  last11_n           - qn    "base u_ingress_stage.side\[213\]" \
  cfg11_n            - qn    "base u_ingress_stage.side\[212\]" \
  held_n             - qn    "base u_verdict_merge.held" \
  overrun_n          - qn    "base u_verdict_merge.order11\[50\]" \
  chain_n            - qn    "base u_verdict_merge.order11\[60\]" \
  routing_n          - qn    "base u_verdict_merge.order11\[61\]" \
  upper_n            - qn    "base u_verdict_merge.order11\[62\]" \
  routing_action_n   - qn    "base u_policy_lookup.routing_action\[1\]" \
  upper_action_n     - qn    "base u_policy_lookup.upper_action\[1\]" \
  multicast9_n       - qn    "new u_policy_lookup.multicast9" \
  multicast9_d       - d_out "new u_policy_lookup.multicast9" \
  multicast10_n      - qn    "new u_policy_lookup.multicast10" \
  multicast10_d      - d_out "new u_policy_lookup.multicast10" \
  option_multicast_d - d_out "new u_policy_lookup.option_multicast" \
  option_multicast_n - qn    "new u_policy_lookup.option_multicast"

# Nets of the patch's ports. D pins that the patch drives are taken off
# their nets first, and every net that the patch reads is found before.
set port_nets [dict create]
set driven {}
foreach {port bit kind register} $ports {
  lassign $register origin short
  set inst [expr {$origin eq "new" ? [flop $short] : [register $short]}]
  set key [expr {$bit eq "-" ? $port : "$port\[$bit\]"}]
  switch $kind {
    qn {
      set net [[pin $inst QN] getNet]
      if {$net eq "NULL"} {
        set net [new_net "${prefix}[$inst getName]_qn"]
        [pin $inst QN] connect $net
      }
    }
    d_in {
      set net [[pin $inst D] getNet]
    }
    d_out {
      lappend driven [list $key $inst]
      continue
    }
  }
  dict set port_nets $key $net
}
set endpoints {}
foreach entry $driven {
  lassign $entry key inst
  lappend endpoints "[$inst getName]/D"
  set d [pin $inst D]
  if {[$d getNet] ne "NULL"} {
    $d disconnect
  }
  set net [new_net "${prefix}[$inst getName]_d"]
  $d connect $net
  dict set port_nets $key $net
}

# ---------------------------------------------------------------------------
# Cells of the netlist patch
# ---------------------------------------------------------------------------

# The patch netlist is plain structural Verilog: one cell per statement,
# with named pin connections to ports, port bits or wires.
set file [open $::env(ECO_PATCH_NETLIST)]
set text [read $file]
close $file
regsub -all {/\*.*?\*/} $text {} text
set body [lindex [regexp -inline {\);(.*)endmodule} $text] 1]

set patch_cells {}
foreach statement [split $body ";"] {
  set statement [string trim $statement]
  if {$statement eq "" || [regexp {^(input|output|wire)\s} $statement]} {
    continue
  }
  if {![regexp {^(\S+)\s+(\S+)\s*\((.*)\)$} $statement -> master name connections]} {
    error "ECO: unparsed statement in the patch netlist: $statement"
  }
  set lib_master [$db findMaster $master]
  if {$lib_master eq "NULL"} {
    error "ECO: no master $master"
  }
  set inst [odb::dbInst_create $block $lib_master "${prefix}[string trimleft $name _]"]
  lappend patch_cells $inst
  foreach {-> pin_name net_name} [regexp -all -inline {\.(\w+)\(\s*([^)]*?)\s*\)} $connections] {
    if {[dict exists $port_nets $net_name]} {
      set net [dict get $port_nets $net_name]
    } elseif {[regexp {^\w+$} $net_name] && ![regexp {^[a-z]} $net_name]} {
      set net [$block findNet "${prefix}patch${net_name}"]
      if {$net eq "NULL"} {
        set net [new_net "${prefix}patch${net_name}"]
      }
    } else {
      error "ECO: $name.$pin_name connects to $net_name, which is neither a port nor a wire"
    }
    [pin $inst $pin_name] connect $net
  }
}
puts "ECO: [dict size $flops] flip-flops and [llength $patch_cells] patch cells added"

# ---------------------------------------------------------------------------
# Clock and scan enable of the new registers
# ---------------------------------------------------------------------------

# The clock root of a leaf net: up through the tree's buffers and
# inverters to a clock gate, the clock mux or a port.
proc clock_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "port:[$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return [$inst getName]
    }
    set input [lindex [lmap iterm [$inst getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }] 0]
    set net [$input getNet]
  }
  error "ECO: no clock root above [$net getName]"
}

# Leaf nets of each root that clock flip-flops, with the place of their
# driver. Nets that feed only clock gates are no leaves.
set leaves [dict create]
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [$inst findITerm SI] eq "NULL"} {
    continue
  }
  set net [$clock getNet]
  if {[dict exists $leaves [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  dict set leaves [$net getName] [list [clock_root $net] [pin_location $driver] $net]
}

# ---------------------------------------------------------------------------
# Places of the new cells
# ---------------------------------------------------------------------------

# Every patch cell goes to the mean place of what it connects to: the
# driver of a base net that it reads, the D pin that it drives, and the
# other new cells on its nets. A few rounds settle the chains of cells.
set new_cells [concat [lmap {name value} $flops {lindex $value 0}] $patch_cells]
set place [dict create]
foreach inst $patch_cells {
  dict set place [$inst getName] {}
}
dict for {name value} $flops {
  lassign $value inst reference anchor
  dict set place [$inst getName] [$anchor getLocation]
}

proc anchor {iterm} {
  set inst [$iterm getInst]
  if {[dict exists $::place [$inst getName]]} {
    return [dict get $::place [$inst getName]]
  }
  return [pin_location $iterm]
}

for {set round 0} {$round < 30} {incr round} {
  foreach inst $patch_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK SE SI}} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} {
          continue
        }
        set other_new [dict exists $place [[$other getInst] getName]]
        # On a base net only its driver and the pins that the patch drives count
        if {!$other_new && ![$other isOutputSignal] && ![$iterm isOutputSignal]} {
          continue
        }
        set point [anchor $other]
        if {$point ne ""} {
          lappend xs [lindex $point 0]
          lappend ys [lindex $point 1]
        }
      }
    }
    if {[llength $xs] > 0} {
      dict set place [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                                           [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
    }
  }
}

foreach inst $new_cells {
  set point [dict get $place [$inst getName]]
  if {$point eq ""} {
    error "ECO: [$inst getName] connects to nothing placed"
  }
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
}

# Each new register takes the leaf of its reference's clock root whose
# driver is nearest, and the reference's scan enable.
set clock_joins {}
dict for {name value} $flops {
  lassign $value inst reference anchor
  set root [clock_root [[pin $reference CLK] getNet]]
  lassign [dict get $place [$inst getName]] x y
  set best ""
  set best_distance 0
  dict for {leaf info} $leaves {
    lassign $info leaf_root point net
    if {$leaf_root ne $root} {
      continue
    }
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "ECO: no leaf of $root for $name"
  }
  [pin $inst CLK] connect $best
  lappend clock_joins [format "%-48s %-36s %s %.1f um" $name [$best getName] $root [expr {$best_distance / 1000.0}]]
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

# The chains are traced back from each scan output through the tree's
# buffers to the flops' scan inputs.
proc through_buffers {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $driver
    }
    set inst [$driver getInst]
    if {[$inst findITerm SI] ne "NULL" || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      return $driver
    }
    set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
  }
}

set chain_of [dict create]
set lengths [dict create]
set scan_joins {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set length 0
  set driver [through_buffers [$bterm getNet]]
  while {$driver ne "NULL" && [[$driver getInst] findITerm SI] ne "NULL"} {
    set flop [$driver getInst]
    dict set chain_of [$flop getName] $chain
    incr length
    set driver [through_buffers [[pin $flop SI] getNet]]
  }
  dict set lengths $chain $length
}
if {[dict size $lengths] != 16} {
  error "ECO: [dict size $lengths] scan chains found, not 16"
}
puts "ECO: base chain lengths [lsort -integer -unique [dict values $lengths]]"

# Each new flop goes in front of a base flop of a chain that is shortest
# at that moment, and takes that flop's scan enable. A flop on the same
# clock leaf is taken where a shortest chain has one, to keep the shift
# path free of leaf skew, else the nearest one.
dict for {name value} $flops {
  lassign $value inst reference anchor
  set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
  set leaf [[pin $inst CLK] getNet]
  lassign [dict get $place [$inst getName]] x y
  set best ""
  set best_cost 0
  dict for {flop_name chain} $chain_of {
    if {[dict get $lengths $chain] != $shortest || [string match spare_* $flop_name]} {
      continue
    }
    set flop [$block findInst $flop_name]
    lassign [$flop getLocation] fx fy
    set cost [expr {abs($fx - $x) + abs($fy - $y)}]
    if {[[pin $flop CLK] getNet] ne $leaf} {
      incr cost 1000000
    }
    if {$best eq "" || $cost < $best_cost} {
      set best $flop_name
      set best_cost $cost
    }
  }
  set successor [$block findInst $best]
  set chain [dict get $chain_of $best]
  set scan_in [[pin $successor SI] getNet]
  [pin $successor SI] disconnect
  [pin $inst SI] connect $scan_in
  [pin $successor SI] connect [[pin $inst QN] getNet]
  [pin $inst SE] connect [[pin $successor SE] getNet]
  dict set chain_of [$inst getName] $chain
  dict incr lengths $chain
  lappend endpoints "[$inst getName]/SI" "[$successor getName]/SI"
  lappend scan_joins [format "%-48s chain %2d before %s%s" $name $chain $best \
    [expr {$best_cost >= 1000000 ? " (other leaf)" : ""}]]
}
puts "ECO: chain lengths [lsort -integer -unique [dict values $lengths]]"

# ---------------------------------------------------------------------------
# Legal places
# ---------------------------------------------------------------------------

set filler_masters {}
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    lappend filler_masters [[$inst getMaster] getName]
  }
}
set filler_masters [lsort -unique $filler_masters]

# Filler is taken out only around the cells to be legalized, and every
# base cell is fixed meanwhile.
proc make_room {cells} {
  set halo_x 2000
  set halo_y 540
  set row_height 270
  set windows [dict create]
  foreach cell $cells {
    lassign [$cell getLocation] x y
    for {set row [expr {($y - $halo_y) / $row_height}]} {$row <= ($y + $halo_y) / $row_height} {incr row} {
      dict lappend windows $row [list [expr {$x - $halo_x}] [expr {$x + $halo_x}]]
    }
  }
  set removed 0
  foreach inst [$::block getInsts] {
    if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $row_height}]
    if {![dict exists $windows $row]} {
      continue
    }
    foreach window [dict get $windows $row] {
      if {[$box xMax] > [lindex $window 0] && [$box xMin] < [lindex $window 1]} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  return $removed
}

# Base cells are fixed in place around every step that places cells,
# the repairs included, which legalize the cells that they add.
proc fix_base {} {
  set ::fixed {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::base_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend ::fixed $inst
    }
  }
}

proc free_base {} {
  foreach inst $::fixed {
    $inst setPlacementStatus PLACED
  }
  set ::fixed {}
}

proc legalize {} {
  fix_base
  detailed_placement
  free_base
}

# Base cells that left their place, which must be none
proc moved_base_cells {step} {
  set moved {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::base_cells $name] && [lindex [dict get $::base_cells $name] 1] ne [$inst getLocation]} {
      lappend moved $name
    }
  }
  puts "ECO: [llength $moved] base cells moved after $step [lrange $moved 0 9]"
  return $moved
}

proc new_cells_now {} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::base_cells [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Base cells may not change, nor base nets whose pins the ECO left alone,
# so a repair can only size and buffer the new cells and the nets that
# they joined.
set protected {}
proc protect_base {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::base_cells [$inst getName]] && ![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
        && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend ::protected $inst
    }
  }
  foreach net [$::block getNets] {
    set name [$net getName]
    if {[dict exists $::base_signatures $name] && [dict get $::base_signatures $name] eq [net_signature $net]
        && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend ::protected $net
    }
  }
}

# The marks are taken off again before the database is written.
proc release_base {} {
  foreach object $::protected {
    $object setDoNotTouch 0
  }
  set ::protected {}
}

puts "ECO: [make_room $new_cells] filler cells taken out"
legalize
moved_base_cells "the first legalization"
global_connect

# The new nets run up to the height of the core, from the table channels
# to the merge at the north edge, so they are buffered on estimates before
# they are routed.
protect_base
estimate_parasitics -placement
fix_base
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
free_base
moved_base_cells "the repair on estimates"
puts "ECO: [make_room [new_cells_now]] more filler cells taken out"
legalize
moved_base_cells "the second legalization"
global_connect

# ---------------------------------------------------------------------------
# Routing of the changed nets
# ---------------------------------------------------------------------------

proc route_changes {round} {
  set rerouted 0
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {[dict exists $::signatures $name] && [dict get $::signatures $name] eq [net_signature $net]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  puts "ECO: round $round, $rerouted nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $::out/eco_drc_$round.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      dict set ::signatures [$net getName] [net_signature $net]
    }
  }
  return $rerouted
}

# Timing of the whole block, and of the endpoints that the ECO changed:
# the D pins that the patch drives and the scan inputs that it rewired
proc worst {paths} {
  set slack ""
  foreach path $paths {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return [expr {$slack eq "" ? 1e6 : $slack}]
}

proc timing {round} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
  set pins [get_pins $::endpoints]
  unset_case_analysis [get_ports scan_en]
  set hold [expr {min([worst_slack -min -scene fast], [worst_slack -min -scene slow])}]
  set eco_hold [expr {min([worst [find_timing_paths -to $pins -path_delay min -scene fast]], \
                          [worst [find_timing_paths -to $pins -path_delay min -scene slow]])}]
  report_checks -path_delay min -scene fast -group_path_count 5 -format end > $::out/eco_hold_$round.txt
  report_checks -to $pins -path_delay min -scene fast -group_path_count 10 -format end >> $::out/eco_hold_$round.txt
  set_case_analysis 0 [get_ports scan_en]
  set setup [worst_slack -max -scene slow]
  set eco_setup [worst [find_timing_paths -to $pins -path_delay max -scene slow]]
  report_checks -path_delay max -scene slow -group_path_count 5 -format end > $::out/eco_setup_$round.txt
  report_checks -to $pins -path_delay max -scene slow -group_path_count 10 -format end >> $::out/eco_setup_$round.txt
  report_checks -to $pins -path_delay max -scene slow -fields {slew cap fanout} -digits 1 >> $::out/eco_setup_$round.txt
  puts [format "ECO: round %d, setup %.1f ps at SS (%.1f on the changed endpoints), hold %.1f ps (%.1f)" \
    $round $setup $eco_setup $hold $eco_hold]
  return [list $setup $hold $eco_setup $eco_hold]
}

set rerouted [route_changes 1]
lassign [timing 1] setup hold eco_setup eco_hold

# ---------------------------------------------------------------------------
# Repair of the new paths
# ---------------------------------------------------------------------------

# Base cells and nets may not change, so a repair can only size and
# buffer the new cells and nets. Hold is judged with scan_en free, for the
# scan inputs that the new flops now drive.
set round 1
if {$eco_setup < $::env(ECO_SETUP_MARGIN) || $eco_hold < $::env(ECO_HOLD_MARGIN)} {
  incr round
  protect_base
  global_route -start_incremental
  fix_base
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  set_case_analysis 0 [get_ports scan_en]
  free_base
  moved_base_cells "the repair on extracted wires"
  make_room [new_cells_now]
  legalize
  global_connect
  incr rerouted [route_changes $round]
  lassign [timing $round] setup hold eco_setup eco_hold
}

filler_placement -prefix ECO_FILL_ $filler_masters
global_connect
check_placement -verbose

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $base_cells $name]} {
    lappend changed "added    $name [[$inst getMaster] getName]"
  } elseif {[dict get $base_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed "changed  $name [[$inst getMaster] getName]"
  }
}
set report [open $out/eco_cells.txt w]
puts $report [join $changed "\n"]
close $report
set report [open $out/eco_clock.txt w]
puts $report [join $clock_joins "\n"]
close $report
set report [open $out/eco_scan.txt w]
puts $report [join $scan_joins "\n"]
close $report

set summary [open $out/summary.txt w]
puts $summary "cells_changed   [llength $changed]"
puts $summary "nets_rerouted   $rerouted"
puts $summary "rounds          $round"
puts $summary [format "setup_ss        %.1f" $setup]
puts $summary [format "hold            %.1f" $hold]
puts $summary [format "eco_setup_ss    %.1f" $eco_setup]
puts $summary [format "eco_hold        %.1f" $eco_hold]
close $summary

release_base
write_db $::env(ECO_DB_OUT)

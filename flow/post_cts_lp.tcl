# ===========================================================================
# post_cts_lp.tcl   Power recovery revision: gated macro clocks on the
#                  tree, port budgets, repair
# ===========================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ---------------------------------------------------------------------------
# Ungated leaves of the register tree
# ---------------------------------------------------------------------------

# The walk starts at the clock mux and follows buffers only, so a clock
# gate ends it and no macro can land behind one. A leaf is a buffer that
# drives flip-flops. Every flip-flop must be reached, through buffers and
# clock gates.
set root [[[$block findInst u_clock_mux.u_select] findITerm Y] getNet]
set frontier [list [list $root 0]]
set leaves {}
set reached 0
while {[llength $frontier]} {
  set frontier [lassign $frontier entry]
  lassign $entry net gated
  set drives_flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    switch -glob [[$inst getMaster] getName] {
      BUF* {
        lappend frontier [list [[$inst findITerm Y] getNet] $gated]
      }
      ICG* {
        lappend frontier [list [[$inst findITerm GCLK] getNet] 1]
      }
      SDF* {
        set drives_flops 1
        incr reached
      }
      default {
        error "post_cts: [$inst getName] ([[$inst getMaster] getName]) is in the clock tree"
      }
    }
  }
  set driver [$net getFirstOutput]
  if {!$gated && $drives_flops && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    lappend leaves [$driver getInst]
  }
}
set flops [llength [get_cells -filter "ref_name =~ SDFH*" *]]
if {$reached != $flops} {
  error "post_cts: the walk from the clock mux reached $reached of $flops flip-flops"
}

# ---------------------------------------------------------------------------
# Spare cells fixed again
# ---------------------------------------------------------------------------

# cts.tcl freed the spares for the tree builder, which keeps its cells
# clear of fixed ones. They go back to their places, and the legalization
# below moves whatever took them.
foreach {name location orient} $::spare_places {
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus LOCKED
}

# A spare flip-flop must not sit on a leaf of the head-in and head-out
# registers. The reset register stands alone in the spine, and a spare
# may share its leaf. The tree builder clusters this revision's registers
# in its own way, so a spare that it put on a port register's leaf moves
# to the nearest ungated leaf that drives no port register.
set port_flops [dict create]
foreach pin [concat [get_fanout -from [get_ports {in_*}] -endpoints_only] \
               [get_fanin -to [get_ports {out_*}] -startpoints_only]] {
  dict set port_flops [get_full_name [$pin instance]] 1
}
proc drives_port_flop {net port_flops} {
  foreach iterm [$net getITerms] {
    if {[dict exists $port_flops [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}
set spare_flops 0
set spares_moved 0
foreach {name location orient} $::spare_places {
  if {![string match *_dff* $name]} {
    continue
  }
  incr spare_flops
  set clock_pin [[$block findInst $name] findITerm CLK]
  if {![drives_port_flop [$clock_pin getNet] $port_flops]} {
    continue
  }
  lassign $location sx sy
  set nearest ""
  set best 0
  foreach leaf $leaves {
    set net [[$leaf findITerm Y] getNet]
    if {[drives_port_flop $net $port_flops]} {
      continue
    }
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $sx) + abs($y - $sy)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $net
      set best $distance
    }
  }
  if {$nearest eq ""} {
    error "post_cts_lp: no leaf without port registers for spare $name"
  }
  set old [[$clock_pin getNet] getName]
  $clock_pin disconnect
  $clock_pin connect $nearest
  incr spares_moved
  puts [format "Spare %s moved from port register leaf %s to %s, %.1f um away" $name $old [$nearest getName] \
    [expr {double($best) / $dbu}]]
}
puts "Spares fixed again: [expr {[llength $::spare_places] / 3}] cells, $spare_flops flip-flops off the port registers' leaves ($spares_moved moved)"

# ---------------------------------------------------------------------------
# Gated macro clocks
# ---------------------------------------------------------------------------

# Rising-edge arrival at SS, midway between early and late
proc arrival_ss {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "post_cts_lp: no clk arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set sum 0.0
set flop_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == CLK"]
foreach pin $flop_pins {
  set sum [expr {$sum + [arrival_ss $pin]}]
}
set target [expr {$sum / [llength $flop_pins]}]

# A gate of this kind cannot drive a macro clock pin: its output edge into
# the pin's 25 fF is several times the clock pin limit. So each macro
# clock pin gets a BUFx12 of its own, 3 um out from the edge that holds it
# (the west edge, or the east edge of a mirrored table), on a net of its
# own, so that a head buffer macro's write and read clocks stay apart.
#
# A table's gate stands 3 um beyond its buffer and drives it alone. Each
# head buffer gate drives eight macros across the core: it stands at their
# middle with a BUFx12 beside it, which drives one BUFx12 in the middle of
# the four macros on each side, which drive the macros' own buffers.
#
# Each gate's clock input then goes on the input net of the ungated leaf
# nearest the gate, or of a buffer up to five levels above that, whichever
# brings its macros' clock pins nearest the flip-flops' mean arrival at SS
# (the worst of its pins counts), as the base revision's macros are.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set buffer_count 0

proc new_buffer {block master name x y} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_clock_net {block name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

set step [expr {round(3.0 * $dbu)}]
dict for {gate_name pins} $::macro_clock_gates {
  set gate     [$block findInst $gate_name]
  set gate_net [[$gate findITerm GCLK] getNet]

  # A buffer at each macro clock pin
  set loads {}
  set sta_pins {}
  foreach pin $pins {
    lassign $pin inst_name pin_name
    set inst  [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set box   [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set macro_box [$inst getBBox]
    set west [expr {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x}]
    set x [expr {$west ? $pin_x - $step : $pin_x + $step}]
    set buffer [new_buffer $block $buffer_master "lp_macro_clock_buffer_$buffer_count" $x $pin_y]
    set net [new_clock_net $block "lp_macro_clock_$buffer_count"]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    lappend loads [list $buffer $x $pin_y $west]
    lappend sta_pins [get_pins "$inst_name/$pin_name"]
    incr buffer_count
  }

  if {[llength $loads] == 1} {
    lassign [lindex $loads 0] buffer x y west
    set gate_x [expr {$west ? $x - $step : $x + $step}]
    $gate setLocation [expr {int($gate_x)}] [expr {int($y)}]
    $gate setPlacementStatus PLACED
    [$buffer findITerm A] connect $gate_net
  } else {
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
      set sum_x [expr {$sum_x + [lindex $load 1]}]
      set sum_y [expr {$sum_y + [lindex $load 2]}]
    }
    set gate_x [expr {$sum_x / [llength $loads]}]
    set gate_y [expr {$sum_y / [llength $loads]}]
    $gate setLocation [expr {int($gate_x)}] [expr {int($gate_y)}]
    $gate setPlacementStatus PLACED
    set driver [new_buffer $block $buffer_master "lp_macro_clock_buffer_$buffer_count" \
      [expr {$gate_x + 2 * $step}] $gate_y]
    incr buffer_count
    [$driver findITerm A] connect $gate_net
    set driver_net [new_clock_net $block "lp_macro_clock_$buffer_count"]
    [$driver findITerm Y] connect $driver_net
    foreach side {west east} {
      set group {}
      foreach load $loads {
        if {($side eq "west") == ([lindex $load 1] < $gate_x)} {
          lappend group $load
        }
      }
      if {![llength $group]} {
        error "post_cts_lp: gate $gate_name has no macro on its $side side"
      }
      set sum_x 0.0
      foreach load $group {
        set sum_x [expr {$sum_x + [lindex $load 1]}]
      }
      set branch [new_buffer $block $buffer_master "lp_macro_clock_buffer_$buffer_count" \
        [expr {$sum_x / [llength $group]}] $gate_y]
      [$branch findITerm A] connect $driver_net
      set branch_net [new_clock_net $block "lp_macro_clock_branch_$buffer_count"]
      [$branch findITerm Y] connect $branch_net
      incr buffer_count
      foreach load $group {
        [[lindex $load 0] findITerm A] connect $branch_net
      }
    }
  }

  # The gate's tap
  lassign [$gate getLocation] gx gy
  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $gx) + abs($y - $gy)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set clock_input [$gate findITerm CLK]
  set level_driver $nearest
  set choice ""
  for {set level 0} {$level < 6 && [string match BUF* [[$level_driver getMaster] getName]]} {incr level} {
    set feed [[$level_driver findITerm A] getNet]
    $clock_input disconnect
    $clock_input connect $feed
    estimate_parasitics -placement
    set worst 0.0
    set gaps {}
    foreach sta_pin $sta_pins {
      set gap [expr {[arrival_ss $sta_pin] - $target}]
      lappend gaps $gap
      if {abs($gap) > abs($worst)} {
        set worst $gap
      }
    }
    if {$choice eq "" || abs($worst) < abs([lindex $choice 1])} {
      set choice [list $feed $worst $level $gaps]
    }
    set level_driver [[$feed getFirstOutput] getInst]
  }
  if {$choice eq ""} {
    error "post_cts_lp: no tap found for gate $gate_name"
  }
  lassign $choice feed worst level gaps
  $clock_input disconnect
  $clock_input connect $feed
  set low  [tcl::mathfunc::min {*}$gaps]
  set high [tcl::mathfunc::max {*}$gaps]
  puts [format "Macro clock gate: %-45s %2d pins on %s, %d above the leaf %.1f um away, %+.1f to %+.1f ps from the mean" \
    $gate_name [llength $sta_pins] [$feed getName] $level [expr {double($best) / $dbu}] $low $high]
}
puts [format "Macro clock buffers: %d; flip-flops' mean arrival at SS %.1f ps" $buffer_count $target]
global_connect

# ---------------------------------------------------------------------------
# Port budgets against the built tree
# ---------------------------------------------------------------------------

# The functional constraints read again with the tree in place, so that
# the port delays count from the register nearest the mean arrival.
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Repair at both corners
# ---------------------------------------------------------------------------

# The spare flip-flops are on their leaves now, and repair may no more
# touch them than the spare gates.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

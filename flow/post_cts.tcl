# ===========================================================================
# post_cts.tcl   Macro clocks on the tree, port budgets, repair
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
# may share its leaf.
set port_flops [dict create]
foreach pin [concat [get_fanout -from [get_ports {in_*}] -endpoints_only] \
               [get_fanin -to [get_ports {out_*}] -startpoints_only]] {
  dict set port_flops [get_full_name [$pin instance]] 1
}
set spare_flops 0
foreach {name location orient} $::spare_places {
  if {![string match *_dff* $name]} {
    continue
  }
  incr spare_flops
  foreach iterm [[[[$block findInst $name] findITerm CLK] getNet] getITerms] {
    if {[dict exists $port_flops [[$iterm getInst] getName]]} {
      error "post_cts: spare $name shares its clock leaf with port register [[$iterm getInst] getName]"
    }
  }
}
puts "Spares fixed again: [expr {[llength $::spare_places] / 3}] cells, $spare_flops flip-flops off the port registers' leaves"

# ---------------------------------------------------------------------------
# Macro clock pins
# ---------------------------------------------------------------------------

# Rising-edge arrival at SS, midway between early and late
proc arrival_ss {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "post_cts: no clk arrival at [get_full_name $pin]"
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

# Each macro gets a BUFx12 of its own, 3 um out from the edge that holds
# its clock pins (the west edge, or the east edge of a mirrored table).
# Its input goes on the input net of the nearest ungated leaf, or of the
# buffer one or two levels above that, whichever brings the macro's
# clock nearest the flip-flops' mean arrival at SS.
set macros [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name
  dict lappend macros $inst_name $pin_name
}

set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set count 0
dict for {inst_name pin_names} $macros {
  set inst [$block findInst $inst_name]
  set pin_box [[$inst findITerm [lindex $pin_names 0]] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }

  set macro_box [$inst getBBox]
  set step [expr {round(3.0 * $dbu)}]
  set x [expr {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x ? $pin_x - $step : $pin_x + $step}]
  set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$count"]
  set net [odb::dbNet_create $block "macro_clock_$count"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $net
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED

  set input [$buffer findITerm A]
  set sta_pin [get_pins "$inst_name/[lindex $pin_names 0]"]
  set level_driver $nearest
  set choice ""
  for {set level 0} {$level < 3 && [string match BUF* [[$level_driver getMaster] getName]]} {incr level} {
    set feed [[$level_driver findITerm A] getNet]
    $input disconnect
    $input connect $feed
    estimate_parasitics -placement
    set gap [expr {[arrival_ss $sta_pin] - $target}]
    if {$choice eq "" || abs($gap) < abs([lindex $choice 1])} {
      set choice [list $feed $gap $level]
    }
    set level_driver [[$feed getFirstOutput] getInst]
  }
  lassign $choice feed gap level
  $input disconnect
  $input connect $feed
  puts [format "Macro clock: %-40s %-10s on %s, %d above the leaf %.1f um away, %+.1f ps from the mean" \
    $inst_name [join $pin_names ,] [$feed getName] $level [expr {double($best) / $dbu}] $gap]
  incr count
}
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

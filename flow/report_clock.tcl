# ===========================================================================
# report_clock.tcl   Clock insertion, skew and port register spread
# ===========================================================================

source [file join [file dirname [info script]] open_stage.tcl]

# The plan holds every port register within 30 ps of their own mean
# arrival at every corner. Sign-off holds them to the mean of all the
# flip-flops, within 5% of the period.
set window 30.0
set period [get_property [get_clocks clk] period]
set signoff_window [expr {max(0.05 * $period, 30.0)}]

# ---------------------------------------------------------------------------
# Flip-flop clock pins and their arrivals
# ---------------------------------------------------------------------------

# Arrival of the rising edge of clk, midway between early and late
proc arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "report_clock: no rising clk arrival at [get_full_name $pin] in $scene"
  }
  expr {($early + $late) / 2.0}
}

proc clock_pin {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      return $pin
    }
  }
  error "report_clock: [get_full_name $inst] has no CLK pin"
}

proc flop_set {pins} {
  set found {}
  foreach pin $pins {
    set inst [$pin instance]
    if {[string match SDFH* [get_property $inst ref_name]]} {
      dict set found [get_full_name $inst] [clock_pin $inst]
    }
  }
  return $found
}

set flops [flop_set [all_registers -clock_pins]]

# Port registers of each kind, as the timing graph finds them
dict set groups head_in  [flop_set [get_fanout -from [get_ports {in_*}] -endpoints_only]]
dict set groups reset    [flop_set [get_fanout -from [get_ports rst_n] -endpoints_only]]
dict set groups head_out [flop_set [get_fanin -to [get_ports {out_*}] -startpoints_only]]
dict set groups scan_out [flop_set [get_fanin -to [get_ports {scan_out*}] -startpoints_only]]
set ports [dict merge [dict get $groups head_in] [dict get $groups reset] [dict get $groups head_out]]

# Macro clock pins
set macro_pins {}
foreach inst [get_cells -filter "ref_name =~ fake*" *] {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] in {clk rclk wclk}} {
      lappend macro_pins $pin
    }
  }
}

proc stats {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / [llength $values]}]
  list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# ---------------------------------------------------------------------------
# Figures by corner
# ---------------------------------------------------------------------------

set report [open $out/clock.txt w]
puts $report [format "%d flip-flops, %d port registers (%d head-in, %d reset, %d head-out), %d chain ends on scan_out, %d macro clock pins" \
  [dict size $flops] [dict size $ports] [dict size [dict get $groups head_in]] [dict size [dict get $groups reset]] \
  [dict size [dict get $groups head_out]] [dict size [dict get $groups scan_out]] [llength $macro_pins]]
puts $report [format "window: %.0f ps about the port registers' mean (plan), %.0f ps about all flip-flops' mean (sign-off)\n" \
  $window $signoff_window]
puts $report [format "%-8s %8s %8s %8s %8s   %9s %9s %9s %9s %6s   %9s %9s" \
  corner mean_ps min_ps max_ps skew_ps port_mean port_min port_max off_all over macro_min macro_max]

set failed 0
set summary [open $out/clock_summary.txt w]
foreach scene {slow fast typical} {
  set all {}
  dict for {name pin} $flops {
    dict set all $name [arrival $pin $scene]
  }
  lassign [stats [dict values $all]] mean low high

  set at_ports [lmap name [dict keys $ports] {dict get $all $name}]
  lassign [stats $at_ports] port_mean port_low port_high
  set spread [expr {max($port_high - $port_mean, $port_mean - $port_low)}]
  set off_all [expr {max($port_high - $mean, $mean - $port_low)}]
  set over 0
  foreach value $at_ports {
    if {abs($value - $port_mean) > $window} {
      incr over
    }
  }
  if {$spread > $window || $off_all > $signoff_window} {
    incr failed
  }

  set at_macros [lmap pin $macro_pins {arrival $pin $scene}]
  lassign [stats $at_macros] macro_mean macro_low macro_high

  puts $report [format "%-8s %8.1f %8.1f %8.1f %8.1f   %9.1f %9.1f %9.1f %9.1f %6d   %9.1f %9.1f" \
    $scene $mean $low $high [expr {$high - $low}] $port_mean $port_low $port_high $off_all $over $macro_low $macro_high]
  puts $summary [format "%-8s insertion_ps %.1f  skew_ps %.1f  port_spread_ps %.1f  port_off_mean_ps %.1f" \
    $scene $mean [expr {$high - $low}] $spread $off_all]

  # Worst port registers, both ways from the mean
  foreach group {head_in reset head_out scan_out} {
    set values [lmap name [dict keys [dict get $groups $group]] {dict get $all $name}]
    lassign [stats $values] group_mean group_low group_high
    puts $report [format "  %-9s %5d registers  %8.1f to %8.1f ps, mean %8.1f" \
      $group [llength $values] $group_low $group_high $group_mean]
  }
}
close $summary

# ---------------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------------

# Buffers on the way from the clock mux to each flip-flop, and the leaf
# nets that the port registers share with other flip-flops. The database
# escapes the brackets in names that the timer gives plain.
set block [ord::get_db_block]
set root [[[$block findInst u_clock_mux.u_select] findITerm Y] getNet]
set frontier [list [list $root 0]]
set depth {}
set buffers {}
while {[llength $frontier]} {
  set frontier [lassign $frontier entry]
  lassign $entry net level
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|ICG)} $master]} {
      dict incr buffers $master
      lappend frontier [list [[$inst getFirstOutput] getNet] [expr {$level + 1}]]
    } elseif {[string match SDFH* $master]} {
      dict set depth [string map {\\ ""} [$inst getName]] [list $level [$net getName]]
    }
  }
}
set port_nets {}
dict for {name pin} $ports {
  dict set port_nets [lindex [dict get $depth $name] 1] 1
}
set shared 0
foreach net_name [dict keys $port_nets] {
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {![$iterm isOutputSignal] && ![dict exists $ports [string map {\\ ""} [[$iterm getInst] getName]]]} {
      incr shared
      break
    }
  }
}
set levels [lmap {name entry} $depth {lindex $entry 0}]
puts $report ""
puts $report [format "tree: %d cells (%s), %d to %d cells from the clock mux to a flip-flop" \
  [tcl::mathop::+ {*}[dict values $buffers]] [join [lmap {master count} $buffers {string cat $master " " $count}] ", "] \
  [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels]]
puts $report [format "port registers: on %d leaf nets, %d of which also clock other flip-flops" [dict size $port_nets] $shared]
close $report

set report [open $out/clock.txt]
puts [read $report]
close $report
if {$failed} {
  puts "report_clock: the port registers leave their window at $failed corners"
}

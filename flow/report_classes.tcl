# ===========================================================================
# report_classes.tcl   Worst setup slack of each endpoint class
# ===========================================================================

source [file join [file dirname [info script]] open_stage.tcl]

# The functional constraints leave the scan enable free for repair, and
# the classes are of the function alone.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# ---------------------------------------------------------------------------
# Classes
# ---------------------------------------------------------------------------

# The first pattern that an endpoint's name matches gives its class. Port
# registers are the flip-flops that head-in ports feed and that feed
# head-out ports, as the clock report finds them.
set classes {
  walk     "Option walk"                       {u_option_walk.*}
  network  "Option network compare and select" {u_option_network.* u_option_selector.*}
  table    "Table read to verdict"             {u_policy_lookup.* u_verdict_merge.*}
  carry    "Carry loops"                       {u_chain_carry.* u_option_carry.*}
  ports    "Port registers and head-out pins"  {}
  other    "Other units"                       {*}
}

set port_flops [dict create]
foreach pin [concat [get_fanout -from [get_ports {in_*}] -endpoints_only] \
               [get_fanin -to [get_ports {out_*}] -startpoints_only]] {
  dict set port_flops [get_full_name [$pin instance]] 1
}

proc class_of {pin} {
  if {[$pin instance] eq "NULL"} {
    return ports
  }
  set name [get_full_name [$pin instance]]
  if {[dict exists $::port_flops $name]} {
    return ports
  }
  foreach {key title patterns} $::classes {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $key
      }
    }
  }
}

# ---------------------------------------------------------------------------
# Slack of every endpoint at SS
# ---------------------------------------------------------------------------

set count [dict create]
set worst [dict create]
set failing [dict create]
set worst_pin [dict create]
set endpoints 0
foreach path [find_timing_paths -path_delay max -scene slow -group_path_count 1000000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e6] {
  set pin [get_property $path endpoint]
  set slack [get_property $path slack]
  set key [class_of $pin]
  dict incr count $key
  if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
    dict set worst $key $slack
    dict set worst_pin $key [get_full_name $pin]
  }
  if {$slack < 0} {
    dict incr failing $key
  }
  incr endpoints
}
if {$endpoints == 0} {
  error "report_classes: no timed endpoint"
}

set report [open $out/classes.txt w]
puts $report [format "%-36s %9s %11s %8s  %s" class endpoints worst_ps failing worst_endpoint]
foreach {key title patterns} $classes {
  if {![dict exists $count $key]} {
    puts $report [format "%-36s %9d %11s %8d  %s" $title 0 - 0 -]
    continue
  }
  puts $report [format "%-36s %9d %11.1f %8d  %s" $title [dict get $count $key] [dict get $worst $key] \
    [expr {[dict exists $failing $key] ? [dict get $failing $key] : 0}] [dict get $worst_pin $key]]
}
puts $report [format "%-36s %9d" total $endpoints]
close $report

# ===========================================================================
# pdn_check.tcl   Supply connection checks after the grid
# ===========================================================================

# M8 and M9 carry no resistance in the platform, which stops the grid
# analysis. The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set block [ord::get_db_block]
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "grid: $unconnected supply pins are on no net"
}

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

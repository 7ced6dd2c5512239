# ===========================================================================
# late_slow_ports.awk   Clock report with port registers 11 ps late at SS
# ===========================================================================

$1 == "corner" { for (i = 1; i <= NF; i++) if ($i == "port_mean") column = i }
$1 == "slow" && column { $column = sprintf("%.1f", $column + 11) }
{ print }

# ===========================================================================
# late_typical_ports.awk   Clock report with port registers 1.5 ps late at TT
# ===========================================================================

$1 == "corner" { for (i = 1; i <= NF; i++) if ($i == "port_mean") column = i }
$1 == "typical" && column { $column = sprintf("%.1f", $column + 1.5) }
{ print }

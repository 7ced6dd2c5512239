# ===========================================================================
# late_fast_ports.awk   Clock report with port registers 15 ps late at FF
# ===========================================================================

$1 == "corner" { for (i = 1; i <= NF; i++) if ($i == "port_mean") column = i }
$1 == "fast" && column { $column = sprintf("%.1f", $column + 15) }
{ print }

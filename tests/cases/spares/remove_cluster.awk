# ===========================================================================
# remove_cluster.awk   Layout with one spare cluster taken out
# ===========================================================================

# Run as: awk -v cluster=COLUMN_ROW -f remove_cluster.awk DEF DEF
# The DEF is read twice: first to count the cluster's components and
# nets, then to write it without them, with the counts and the other
# nets' pins to match.

BEGIN {
  if (cluster == "") cluster = "6_9"
  prefix = "spare_" cluster "_"
}

$1 == "COMPONENTS" || $1 == "NETS" { section = $1 }
$1 == "END" { section = "" }

FNR == NR {
  if ($1 == "-" && index($2, prefix) == 1) removed[section]++
  next
}

($1 == "COMPONENTS" || $1 == "NETS") && $3 == ";" { $2 = $2 - removed[$1]; print; next }

$1 == "-" && index($2, prefix) == 1 { skipping = 1 }
skipping { if ($0 ~ /;[ \t]*$/) skipping = 0; next }

section == "NETS" && index($0, "( " prefix) {
  gsub("\\( " prefix "[a-z]+[0-9]+ [A-Za-z0-9]+ \\) ?", "")
}

{ print }

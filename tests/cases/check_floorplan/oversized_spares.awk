# ===========================================================================
# oversized_spares.awk   Placed layout with every spare copied
# ===========================================================================

# Run as: awk -v copies=N -f oversized_spares.awk DEF DEF
# Each spare component gets N copies on its own place, spare n of a kind
# becoming n + 100, n + 200 and so on. The DEF is read twice, first to
# count the spares.

BEGIN { if (copies == "") copies = 3 }

$1 == "COMPONENTS" { inside = 1 }
$1 == "END" && $2 == "COMPONENTS" { inside = 0 }

FNR == NR {
  if (inside && $1 == "-" && $2 ~ /^spare_/) spares++
  next
}

$1 == "COMPONENTS" && $3 == ";" { $2 = $2 + copies * spares; print; next }

{ print }

inside && $1 == "-" && match($2, /^spare_[0-9]+_[0-9]+_[a-z]+/) {
  if ($0 !~ /;[ \t]*$/) { print "oversized_spares: " $2 " spans lines" > "/dev/stderr"; exit 1 }
  stem = substr($2, 1, RLENGTH)
  n = substr($2, RLENGTH + 1)
  for (copy = 1; copy <= copies; copy++) {
    line = $0
    sub(/- spare_[^ ]+ /, "- " stem (n + 100 * copy) " ", line)
    print line
  }
}

# ===========================================================================
# tie_scan_pin.awk   Ties one pin of one scan flop in a netlist
# ===========================================================================

# Usage: awk -v flop=N -v pin=SI -v value="1'b0" -f tie_scan_pin.awk IN > OUT
# The Nth scan flop in file order gets the constant on the pin. Exits 1
# when nothing was changed.

/^ [A-Za-z]/ {
  target = 0
}

/^ SDFHx[0-9]+_ASAP7_75t_/ {
  count++
  target = (count == flop)
}

target && index($0, "." pin "(") {
  pattern = "\\." pin "\\([^)]*\\)"
  if (sub(pattern, "." pin "(" value ")")) {
    tied++
  }
  target = 0
}

{ print }

END {
  if (tied != 1) {
    print "tie_scan_pin: no pin " pin " on scan flop " flop > "/dev/stderr"
    exit 1
  }
  print "tie_scan_pin: scan flop " flop " has " pin " tied to " value > "/dev/stderr"
}

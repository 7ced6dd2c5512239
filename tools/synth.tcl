# ===========================================================================
# synth.tcl   Synthesis of brambling in gatesyn
# ===========================================================================

set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(FLOW_THREADS)

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# The standard cells come first, since the first library sets the units.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
read_lef $::env(SYNTH_LEFS)

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

read_rtl -top brambling $::env(SYNTH_RTL)

# Registers keep their names and polarity, so that the equivalence and
# sign-off checks pair them one to one with the RTL's.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay apart only for the count, and logic is still optimised
# across them.
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The layout estimate of synthesis reads placed wires as shorter than the
# placer leaves them, so the setup uncertainty is raised here alone by a
# margin for wire and fan-out. The constraints themselves stay as written.
set margin $::env(SYNTH_MARGIN_PS)
set_clock_uncertainty -setup [expr {25 + $margin}] [get_clocks clk]

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results
report_results > $out/results.txt
report_cell_usage > $out/cells_by_module.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt

write_netlist -flat -paths $out/brambling.v

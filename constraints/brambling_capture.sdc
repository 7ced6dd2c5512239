# ===========================================================================
# brambling_capture.sdc   Scan capture mode constraints
# ===========================================================================

# Times are in ps and loads in fF, the units of the ASAP7 libraries.

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# In capture, scan_mode selects scan_clk in the clock mux. It changes
# only while both clocks are stopped, so it is held. The tester pulses
# scan_clk once between two shifts, so every functional path runs on
# scan_clk.
set_case_analysis 1 [get_ports scan_mode]

# The functional clock is stopped while the tester captures.
set_case_analysis 0 [get_ports clk]

# ---------------------------------------------------------------------------
# Clock scan_clk
# ---------------------------------------------------------------------------

create_clock -name scan_clk -period 4000 [get_ports scan_clk]
set_clock_uncertainty -setup 25 [get_clocks scan_clk]
set_clock_uncertainty -hold  10 [get_clocks scan_clk]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The table and head buffer macros have a typical view only, so their
# delays get 10% either way in place of a slow and a fast view.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# ---------------------------------------------------------------------------
# Port drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the registers' mean clock arrival. Before the tree
# they refer to the clock itself. Once it is built, the layout sets
# ::clock_tree_built to 1 and reads this file again, and they refer to the
# register nearest the mean.
source /opt/signoff/sdc.tcl
set clock_reference [at_mean_arrival scan_clk]

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

# The tester drives scan_in and samples scan_out within a quarter of the
# scan period, as in shift.
set_input_delay  {*}$clock_reference -max 1000 [get_ports scan_in*]
set_input_delay  {*}$clock_reference -min 0    [get_ports scan_in*]
set_output_delay {*}$clock_reference -max 1000 [get_ports scan_out*]
set_output_delay {*}$clock_reference -min 0    [get_ports scan_out*]

# scan_en falls before the capture edge and rises after it, with the scan
# ports' budget to every scan flop and every clock gate's test enable.
set_input_delay  {*}$clock_reference -max 1000 [get_ports scan_en]
set_input_delay  {*}$clock_reference -min 0    [get_ports scan_en]

# ---------------------------------------------------------------------------
# Head ports and reset
# ---------------------------------------------------------------------------

# The tester applies head-in and rst_n and samples head-out within a
# quarter of the scan period, the budget of the scan ports.
set head_in  [get_ports {in_valid in_start in_end in_data* in_count* in_profile* in_handle* in_config rst_n}]
set head_out [get_ports {out_valid out_start out_end out_data* out_count* out_profile* out_handle* out_config out_verdict*}]
set_input_delay  {*}$clock_reference -max 1000 $head_in
set_input_delay  {*}$clock_reference -min 0    $head_in
set_output_delay {*}$clock_reference -max 1000 $head_out
set_output_delay {*}$clock_reference -min 0    $head_out

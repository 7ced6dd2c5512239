# ===========================================================================
# brambling_1250_func.sdc   Functional mode, 1.25 GHz speed grade
# ===========================================================================

# Times are in ps and loads in fF, the units of the ASAP7 libraries.

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Scan is off in this mode: scan_mode selects clk in the clock mux, and
# scan_en keeps every scan flop on its functional input and every clock
# gate on its functional enable.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The scan clock is stopped in this mode.
set_case_analysis 0 [get_ports scan_clk]

# ---------------------------------------------------------------------------
# Clock clk
# ---------------------------------------------------------------------------

create_clock -name clk -period 800 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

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
set clock_reference [at_mean_arrival clk]

# ---------------------------------------------------------------------------
# Head-in
# ---------------------------------------------------------------------------

set head_in [get_ports {in_valid in_start in_end in_data* in_count* in_profile* in_handle* in_config}]
set_input_delay {*}$clock_reference -max 340 $head_in
set_input_delay {*}$clock_reference -min 0   $head_in

# ---------------------------------------------------------------------------
# Head-out
# ---------------------------------------------------------------------------

set head_out [get_ports {out_valid out_start out_end out_data* out_count* out_profile* out_handle* out_config out_verdict*}]
set_output_delay {*}$clock_reference -max 380 $head_out
set_output_delay {*}$clock_reference -min 0   $head_out

# ---------------------------------------------------------------------------
# Reset
# ---------------------------------------------------------------------------

# rst_n is synchronous to clk and is sampled by the reset register alone,
# so it gets the head-in budget.
set_input_delay {*}$clock_reference -max 340 [get_ports rst_n]
set_input_delay {*}$clock_reference -min 0   [get_ports rst_n]

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------

# The chains carry no data in this mode, but their ports keep the head
# port budgets so that no port of the mode is left untimed.
set_input_delay  {*}$clock_reference -max 340 [get_ports scan_in*]
set_input_delay  {*}$clock_reference -min 0   [get_ports scan_in*]
set_output_delay {*}$clock_reference -max 380 [get_ports scan_out*]
set_output_delay {*}$clock_reference -min 0   [get_ports scan_out*]

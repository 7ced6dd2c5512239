# ===========================================================================
# brambling_1250_neighbours.sdc   Neighbours' constraints, 1.25 GHz grade
# ===========================================================================

# Times are in ps and loads in fF, the units of the ASAP7 libraries. The
# file stands alone: it sources nothing and names only the block's ports.
# It is read in the functional mode unless brambling_mode is set to shift
# or capture before it is read.

if {![info exists ::brambling_mode]} {
  set ::brambling_mode func
}

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk      -period 800  [get_ports clk]
create_clock -name scan_clk -period 4000 [get_ports scan_clk]
set_clock_groups -asynchronous -group clk -group scan_clk

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

# func: scan_mode selects clk in the block's clock mux, and scan_en holds
# the scan flops on their functional inputs. shift and capture: scan_mode
# selects scan_clk, and scan_en is timed as an input.
switch $::brambling_mode {
  func {
    set scan_mode_value 0
    set port_clock      clk
    set input_budget    340
    set output_budget   380
  }
  shift {
    set scan_mode_value 1
    set port_clock      scan_clk
    set input_budget    1000
    set output_budget   1000
  }
  capture {
    set scan_mode_value 1
    set port_clock      scan_clk
    set input_budget    1000
    set output_budget   1000
  }
  default {
    error "brambling_neighbours.sdc: brambling_mode is $::brambling_mode, not func, shift or capture"
  }
}
set_case_analysis $scan_mode_value [get_ports scan_mode]
if {$::brambling_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# ---------------------------------------------------------------------------
# Port drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# The budgets count from the clock edge at the block's clock port. The
# block's Liberty views carry its clock tree inside their arcs.
set head_in  [get_ports {in_valid in_start in_end in_data* in_count* in_profile* in_handle* in_config}]
set head_out [get_ports {out_valid out_start out_end out_data* out_count* out_profile* out_handle* out_config out_verdict*}]

set_input_delay  -clock $port_clock -max $input_budget  $head_in
set_input_delay  -clock $port_clock -min 0              $head_in
set_output_delay -clock $port_clock -max $output_budget $head_out
set_output_delay -clock $port_clock -min 0              $head_out

# rst_n is synchronous to clk and keeps the head-in budget.
set_input_delay  -clock $port_clock -max $input_budget  [get_ports rst_n]
set_input_delay  -clock $port_clock -min 0              [get_ports rst_n]

# In the functional mode the chains carry no data but keep the head
# budgets. In shift and capture the tester drives scan_in and samples
# scan_out within a quarter of the scan period.
set_input_delay  -clock $port_clock -max $input_budget  [get_ports scan_in*]
set_input_delay  -clock $port_clock -min 0              [get_ports scan_in*]
set_output_delay -clock $port_clock -max $output_budget [get_ports scan_out*]
set_output_delay -clock $port_clock -min 0              [get_ports scan_out*]

# In shift and capture the tester switches scan_en between the shift edges
# and the capture edge, within the scan ports' budget.
if {$::brambling_mode ne "func"} {
  set_input_delay -clock $port_clock -max $input_budget [get_ports scan_en]
  set_input_delay -clock $port_clock -min 0             [get_ports scan_en]
}

# ===========================================================================
# hbh_trap_patch.sdc   Delay goal of the hbh_trap patch's synthesis
# ===========================================================================

# The patch's flip-flops take the core clock, and its ports the base
# registers around it. Times in ps.
create_clock -name clk -period 840 [get_ports clk]
set_input_delay  200 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 200 -clock clk [all_outputs]

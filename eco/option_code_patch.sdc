# ===========================================================================
# option_code_patch.sdc   Delay goals of the ECO's netlist patch (ps)
# ===========================================================================

# The patch has no clock of its own, so a virtual one times it. The base
# D nets arrive late, after the table read or the merge, and must pass
# one gate only. Register outputs arrive at the start of the cycle.
create_clock -name patch -period 700
set_input_delay 0 -clock patch [all_inputs]
set_input_delay 600 -clock patch [get_ports {action_d[*] held_reason_d[*] verdict_reason_d[*]}]
set_output_delay 0 -clock patch [all_outputs]

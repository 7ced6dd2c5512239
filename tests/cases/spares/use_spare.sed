# Input A of spare_6_9_nand0 taken off its tie net onto a logic net, as
# the metal-only revision uses a spare. spare_report must fail spare_used
# unless it is run with -used-ok.
/^ *- spare_6_9_low /s/( spare_6_9_nand0 A ) //
/^ *- u_logic.n0 /s/ + USE SIGNAL/ ( spare_6_9_nand0 A ) + USE SIGNAL/

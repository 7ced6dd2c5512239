# The first two-input NAND spare resized to NAND2x2, as a repair that
# ignored the spares would leave it. spare_report must fail spare_same.
0,/^\( *- spare_[0-9]*_[0-9]*_nand0\) NAND2x1_ASAP7_75t_L /s//\1 NAND2x2_ASAP7_75t_L /

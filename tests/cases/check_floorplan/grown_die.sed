# Grows the die to 262.09 x 131.05 um, the outline that a netlist 3%
# larger would get at 48%. check_floorplan must fail outline.
s/^DIEAREA ( 0 0 ) ( 259740 129870 ) ;/DIEAREA ( 0 0 ) ( 262090 131050 ) ;/

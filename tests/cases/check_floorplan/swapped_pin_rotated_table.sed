# Swaps the places of in_data[0] and out_data[0] on the north edge, turns
# the west table of each pair back to R0, so that its pins face away from
# the channel, and moves head buffer macro u_slot0 off the site grid.
# check_floorplan must fail north_pin_order, table_pairs and macro_grid.
s/^    - in_data\[0\] + NET in_data\[0\] + DIRECTION INPUT /    - SWAPPED /
s/^    - out_data\[0\] + NET out_data\[0\] + DIRECTION OUTPUT /    - in_data[0] + NET in_data[0] + DIRECTION INPUT /
s/^    - SWAPPED /    - out_data[0] + NET out_data[0] + DIRECTION OUTPUT /
/ fakeram_256x64 + FIXED .* FN + HALO/s/ FN + HALO/ N + HALO/
/u_slot0\..* fakeregfile_64x64 + FIXED/s/+ FIXED ( \([0-9]*\)[0-9] /+ FIXED ( \15 /

# ===========================================================================
# global_route.tcl   Routing capacity by layer before global routing
# ===========================================================================

# M6 is the only east-west layer over both macro rows, where no cell pins
# need room. At its 0.064 um pitch a gcell holds 8.9 tracks, and any
# reserve from 12% to 21% leaves 7 of them. With the platform's 25% (6
# tracks) or 20% (7), global routes ended with 37 and 9 gcell edges one
# track over, most of them on M6 at the head buffer macros' pin edges and
# beside the east table pair. M6 therefore keeps 10% (8 tracks), and the
# other layers keep the platform's reserve.
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M6 0.10

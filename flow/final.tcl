# ===========================================================================
# final.tcl   Supply layer resistance before the final report
# ===========================================================================

# M8 and M9 carry no resistance in the platform, which stops the final
# report's grid analysis. The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

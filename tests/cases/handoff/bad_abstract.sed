# ===========================================================================
# bad_abstract.sed   Abstract with a moved pin, lost strap, M8 blockage
# ===========================================================================

# in_data[0] two M5 tracks east
/^  PIN in_data\[0\]$/,/^  END in_data\[0\]$/s/RECT  3\.216 129\.786 3\.24 129\.87 ;/RECT  3.312 129.786 3.336 129.87 ;/

# The east VDD strap on M9
/^  PIN VDD$/,/^  END VDD$/{/RECT  256\.64 1\.071 257\.12 128\.799 ;/d}

# A blockage on M8 over the south-west corner
/^  OBS$/a\    LAYER M8 ;\n     RECT  1.08 1.08 10.8 10.8 ;

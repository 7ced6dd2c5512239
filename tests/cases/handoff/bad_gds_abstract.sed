# ===========================================================================
# bad_gds_abstract.sed   Abstract with a moved pin and a taller outline
# ===========================================================================

# in_data[0] two M5 tracks east
/^  PIN in_data\[0\]$/,/^  END in_data\[0\]$/s/RECT  3\.216 129\.786 3\.24 129\.87 ;/RECT  3.312 129.786 3.336 129.87 ;/

# One row taller
s/^  SIZE 259\.74 BY 129\.87 ;$/  SIZE 259.74 BY 130.14 ;/

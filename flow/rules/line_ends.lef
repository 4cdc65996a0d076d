# ==============================================================================
# line_ends.lef : spacing at the line ends of M2 and M3 for the router
# ==============================================================================
# The kit's rules M2.S.2 and M3.S.2 ask 25 nm between an edge of 36 nm or
# less and a longer one, and M2.S.4-5 and M3.S.4-5 ask 31 nm between two
# edges of less than 24 nm. The technology LEF gives the router the 25 nm
# end-of-line space and the 31 nm end-to-end space only where a parallel
# edge stands beside the line end, so a wire could end 20 nm from the M3
# pad of a supply stack, and two line ends on neighbouring tracks, 18 nm
# apart across the tracks, could stand 20 nm apart along them (27 nm
# corner to corner). These rules add the end-of-line space without that
# condition, and a corner space of 26 nm, measured along the tracks, which
# holds line ends on neighbouring tracks 31.6 nm apart corner to corner
# (18 nm across the tracks). make check-line-ends measures the spaces in
# the GDS.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

LAYER M2
  TYPE ROUTING ;
  PROPERTY LEF58_SPACING
  " SPACING 0.025 ENDOFLINE 0.025 WITHIN 0.0125 ENDTOEND 0.031 ; " ;
  PROPERTY LEF58_CORNERSPACING
  " CORNERSPACING CONVEXCORNER WIDTH 0.0 SPACING 0.026 ; " ;
END M2

LAYER M3
  TYPE ROUTING ;
  PROPERTY LEF58_SPACING
  " SPACING 0.025 ENDOFLINE 0.025 WITHIN 0.0125 ENDTOEND 0.031 ; " ;
  PROPERTY LEF58_CORNERSPACING
  " CORNERSPACING CONVEXCORNER WIDTH 0.0 SPACING 0.026 ; " ;
END M3

END LIBRARY

# ==============================================================================
# floorplan_bad.sed : faults put into a placed DEF for the floorplan check
# ==============================================================================

# A north macro of bank 2 turned to R0
# expect: FAIL macro orientation: u_bank2.u_sram0.u_macro
/^    - u_bank2\.u_sram0\.u_macro /s/ FN ;/ N ;/

# A slice 0 pin moved over slice 7
# expect: FAIL pin order: fpd_a[5]
/^    - fpd_a\[5\] /,/FIXED/s/FIXED ( [0-9-]* /FIXED ( 350000 /

# A west pin put on M8
# expect: FAIL layers: signal pin issue_op[3] on M8
/^    - issue_op\[3\] /,/LAYER/s/LAYER M[46]/LAYER M8/

# Hard placement blockages dropped
# expect: FAIL keep-out: pin channel of slice 0, south row is not under a hard placement blockage
/^    - PLACEMENT RECT/d

# One scan input taken off its chain
# expect: FAIL scan: chain
0,/ SI )/s/ SI )/ SE )/

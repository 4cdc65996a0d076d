# ==============================================================================
# equiv_routed_bad.sed : one hold buffer of the routed netlist inverted
# ==============================================================================

# The first hold buffer (BUFx2, RVT) becomes an INVx2 on the same pins
0,/\bBUFx2_ASAP7_75t_R \(hold[0-9]*\) /s//INVx2_ASAP7_75t_R \1 /

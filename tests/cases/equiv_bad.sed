# ==============================================================================
# equiv_bad.sed : one gate changed for the equivalence check
# ==============================================================================

# The first NAND2x1_ASAP7_75t_R of the netlist becomes a NOR2x1 on the same pins
0,/\bNAND2x1_ASAP7_75t_R /s//NOR2x1_ASAP7_75t_R /

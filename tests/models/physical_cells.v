// ==============================================================================
// physical_cells.v : empty models of the kit's pinless cells
// ==============================================================================

// The LVT and SLVT taps, fillers and decaps have no Liberty view and no
// simulation model in the kit, and a netlist written from the layout keeps them.

module TAPCELL_ASAP7_75t_L;
endmodule
module FILLERxp5_ASAP7_75t_L;
endmodule
module FILLER_ASAP7_75t_L;
endmodule
module DECAPx1_ASAP7_75t_L;
endmodule
module DECAPx2_ASAP7_75t_L;
endmodule
module DECAPx4_ASAP7_75t_L;
endmodule
module DECAPx6_ASAP7_75t_L;
endmodule
module DECAPx10_ASAP7_75t_L;
endmodule

module TAPCELL_ASAP7_75t_SL;
endmodule
module FILLERxp5_ASAP7_75t_SL;
endmodule
module FILLER_ASAP7_75t_SL;
endmodule
module DECAPx1_ASAP7_75t_SL;
endmodule
module DECAPx2_ASAP7_75t_SL;
endmodule
module DECAPx4_ASAP7_75t_SL;
endmodule
module DECAPx6_ASAP7_75t_SL;
endmodule
module DECAPx10_ASAP7_75t_SL;
endmodule

# ==============================================================================
# derate.tcl : on-chip variation for the flow's timing
# ==============================================================================

# The macro has only a typical view, so it takes twice the cells' derate.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$::env(MACRO_NAME)]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$::env(MACRO_NAME)]

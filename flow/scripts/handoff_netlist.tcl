# ==============================================================================
# handoff_netlist.tcl : netlist of the routed block with supply pins
# ==============================================================================

read_db $::env(HANDOFF_DB)

# Cells without signal pins (taps and fillers) are left out, as in the
# flow's own netlist, so that both netlists hold the same instances.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if { [$term getSigType] ni {POWER GROUND} } {
        incr signals
      }
    }
    if { $signals == 0 } {
      lappend physical [$master getName]
    }
  }
}

write_verilog -include_pwr_gnd -remove_cells $physical $::env(HANDOFF_NETLIST)

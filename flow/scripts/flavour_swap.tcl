# ==============================================================================
# flavour_swap.tcl : flavour swaps on slow paths, shared by the fix and mend stages
# ==============================================================================
# The caller sets ::block and ::report (an open channel).

# Cells on the paths to the given ends with less than the given slack at SS
# take their FIX_FLAVOUR twin, round by round until no cell changes. A
# twin has the same footprint and pins, so no wire moves. Only RVT cells
# are swapped, which keeps the SLVT share.
proc swap_flavours { label ends slack_limit } {
  set swapped 0
  for { set round 0 } { $round < $::env(FIX_SWAP_ROUNDS) } { incr round } {
    set options [list -path_delay max -corner slow -slack_max $slack_limit \
      -group_path_count $::env(FIX_SWAP_PATHS) -endpoint_path_count 1]
    if { [llength $ends] > 0 } {
      lappend options -to $ends
    }
    set cells {}
    foreach path [find_timing_paths {*}$options] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if { [get_property $pin is_port] } {
          continue
        }
        dict set cells [get_full_name [get_property $pin instance]] 1
      }
    }
    set count 0
    foreach name [dict keys $cells] {
      set inst [$::block findInst $name]
      set master_name [[$inst getMaster] getName]
      if { ![string match *_R $master_name] } {
        continue
      }
      regsub {_R$} $master_name "_$::env(FIX_FLAVOUR)" twin_name
      set twin [[ord::get_db] findMaster $twin_name]
      if { $twin != "NULL" } {
        $inst swapMaster $twin
        incr count
      }
    }
    incr swapped $count
    if { $count == 0 } {
      break
    }
  }
  puts $::report [format "%-16s %d cells to %s below %.1f ps" $label $swapped $::env(FIX_FLAVOUR) $slack_limit]
  return $swapped
}

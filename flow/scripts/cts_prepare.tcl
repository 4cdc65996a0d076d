# ==============================================================================
# cts_prepare.tcl : clock wires, macro clock pins, clock gate copies
# ==============================================================================

# The platform estimates clock wires at 51 ohm/um. The tree runs on M5,
# which has 19, so the stock value would make it too slow and too large.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------
# The tree builder would give the macros a tree of their own with another
# latency. Their clock pins leave the clock net here, and cts_repair.tcl
# clocks them from the register tree once it is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] ne $::env(MACRO_NAME) } {
    continue
  }
  set iterm [$inst findITerm $::env(MACRO_CLOCK_PIN)]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    utl::error FLW 950 "[$inst getName] has no clock net"
  }
  lappend ::macro_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}
puts "cts: [llength $::macro_clock_pins] macro clock pins taken off the clock nets"

# ------------------------------------------------------------------------------
# Clock gate copies
# ------------------------------------------------------------------------------
# A gate with many registers heads a deep subtree, so the tree clocks it
# early, and an enable from a port then misses its setup. Each gate with
# more than CLOCK_GATE_SINKS registers is copied, and each copy takes a
# group of registers that lie together. Copies share the gate's inputs.
proc split_by_place { iterms size } {
  if { [llength $iterms] <= $size } {
    return [list $iterms]
  }
  set xs [lmap iterm $iterms { lindex [[$iterm getInst] getLocation] 0 }]
  set ys [lmap iterm $iterms { lindex [[$iterm getInst] getLocation] 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
  }} $axis] $iterms]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_by_place [lrange $sorted $half end] $size]]
}

set block [ord::get_db_block]
set copies 0
foreach inst [$block getInsts] {
  if { ![string match $::env(CLOCK_GATE_CELLS) [[$inst getMaster] getName]] } {
    continue
  }
  set output [$inst findITerm $::env(CLOCK_GATE_OUTPUT)]
  set sinks {}
  foreach iterm [[$output getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks $iterm
    }
  }
  set groups [split_by_place $sinks $::env(CLOCK_GATE_SINKS)]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set name "[$inst getName]_copy$index"
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && $iterm != $output && [$net getSigType] ni {POWER GROUND} } {
        [$copy findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    set net [odb::dbNet_create $block "${name}_gclk"]
    [$copy findITerm $::env(CLOCK_GATE_OUTPUT)] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $copy setPlacementStatus PLACED
    incr copies
  }
}
global_connect
detailed_placement
puts "cts: $copies clock gate copies added"

# ------------------------------------------------------------------------------
# Clock gate flavour
# ------------------------------------------------------------------------------
# Every clock gate and copy takes the CLOCK_GATE_FLAVOUR twin of its cell
# before the tree is built. An LVT gate needs about 15 ps less enable setup
# than an RVT one at SS, which port enables such as sfd_ready lack, and the
# tree is balanced on the faster gate.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![string match $::env(CLOCK_GATE_CELLS) $master_name] } {
    continue
  }
  regsub {_[A-Z]+$} $master_name "_$::env(CLOCK_GATE_FLAVOUR)" twin_name
  set twin [[ord::get_db] findMaster $twin_name]
  if { $twin == "NULL" } {
    utl::error FLW 952 "no cell $twin_name for [$inst getName]"
  }
  if { $twin_name ne $master_name } {
    $inst swapMaster $twin
    incr swapped
  }
}
puts "cts: $swapped clock gates set to $::env(CLOCK_GATE_FLAVOUR)"

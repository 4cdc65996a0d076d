# ==============================================================================
# hand_fixes.txt : closed pins that take the complement of another net
# ==============================================================================
# One 'INSTANCE PIN not NET' a line. The pin is driven from an inverter of
# the net, ahead of the rewiring of the allocation.

# Slot 0 of collector 0: its slot load gate takes "not allocating" from a
# term that also holds other conditions, which the rewiring gives no new
# driver, so with the hold removed the solver finds the gate loading on an
# allocation. Taken as the complement of the collector's allocate net, which
# the rewiring moves, the gate is proved equal to the patched synthesis.
_111186_ A1 not _061566_
_111186_ B1 not _061566_

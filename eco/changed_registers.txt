# Registers and clock gates whose input logic the write-age patch changes.
# Derived with scripts/eco_patch.py --list-changed, which compares the data
# or enable pin of every register and clock gate of the base synthesis with
# the patched one. Removing the issue-side hold changes the allocation
# (go), so the issue buffer, every collector register and the slot load and
# bank registers of every slice follow it, and the age compare changes the
# slot clock gate enables and the waiting, loaded and ready state.

# issue buffer, head and tail operations, collector order
u_issue.*

# collector operation and slot state
g_collector[*].u_collector.*

# slot load and bank in every slice, and the slot clock gates
g_slice[*].u_slice.g_collector[*].g_slot[*].slot_load*
g_slice[*].u_slice.g_collector[*].g_slot[*].slot_bank[*]*
g_slice[*].u_slice.g_collector[*].g_slot[*].u_slot_gate.*

# bus age of each bank, which the hand-built compare reads and so makes
# ahead of the cones (scripts/eco_hand.py)
g_bank[*].u_wb_queue.bus_age*

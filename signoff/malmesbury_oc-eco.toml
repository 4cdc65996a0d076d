# malmesbury_oc-eco: sign-off of the write-age ECO on the closed database

include = ["signoff/malmesbury_oc.limits.toml", "signoff/malmesbury_oc.power.toml",
           "signoff/malmesbury_oc.common.toml"]
name    = "malmesbury_oc-eco"
design  = "build/malmesbury_oc-eco/design.json"
patience = 4

# The clock check's port audit searches from each of the 1,698 input bits
# over all 40,822 endpoints, twice a mode, single-threaded: about 2.5 hours
# for the functional mode under load, against 3 hours at patience 3.

# Patched RTL and bench are a copy with eco/*.patch applied (make eco-rtl);
# the netlist is the patched RTL's synthesis, the layout the ECO stage's.
[files]
synth = "build/malmesbury_oc-eco/synth/malmesbury_oc.v"
def   = "build/malmesbury_oc-eco/final/malmesbury_oc.def"
gds   = "build/malmesbury_oc-eco/final/malmesbury_oc.gds"

# The change is taken on the closed design's final layout, so its ports,
# pins, pin order and outline stay as they were.
[frozen]
start = "build/malmesbury_oc/final/malmesbury_oc.def"
keep  = ["ports", "pins", "pin_order", "outline"]

# Size of the change, from the estimate of specification section 10.7,
# set before the layout of the sixth attempt
[[goal]]
figure = "cells_added"
max    = 3500

[[goal]]
figure = "cells_moved"
max    = 1000

[[goal]]
figure = "nets_rerouted"
max    = 8000

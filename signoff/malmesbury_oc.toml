# malmesbury_oc: sign-off configuration that follows the implementation

include = ["signoff/malmesbury_oc.limits.toml", "signoff/malmesbury_oc.power.toml",
           "signoff/malmesbury_oc.common.toml"]
design  = "design.json"
patience = 4

# The clock check's port audit searches from each of the 1,698 input bits
# over all 40,822 endpoints, twice a mode, single-threaded: about 2.5 hours
# for the functional mode under load, against 3 hours at patience 3.

[files]
synth = "build/malmesbury_oc/synth/malmesbury_oc.v"
def   = "build/malmesbury_oc/final/malmesbury_oc.def"
gds   = "build/malmesbury_oc/final/malmesbury_oc.gds"

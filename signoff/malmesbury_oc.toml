# malmesbury_oc: sign-off configuration that follows the implementation

include = ["signoff/malmesbury_oc.limits.toml", "signoff/malmesbury_oc.power.toml",
           "signoff/malmesbury_oc.common.toml"]
design  = "design.json"
patience = 3

[files]
synth = "build/malmesbury_oc/synth/malmesbury_oc.v"
def   = "build/malmesbury_oc/final/malmesbury_oc.def"
gds   = "build/malmesbury_oc/final/malmesbury_oc.gds"

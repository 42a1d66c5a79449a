# Sign-off configuration of the deep-buffer derivative: the frozen chip with the late change and the
# busy mask in its RTL, and each data FIFO on a 1024x32 SRAM. The design is built in its own tree
# (scripts/deep.mk).
include = ["signoff/bahia_roc_deep.limits.toml", "signoff/bahia_roc_deep.chip.toml"]
design = "$build/deep/design.json"
# The netlist and mutant benches compile one model of the whole netlist, larger than the frozen
# chip's (1024x32 SRAM models); beside other runs such a make can take longer than three times the
# default time-out, so every time-out is six times the default.
patience = 6

[vars]
build = "build"

[files]
synth = "$build/deep/synth/bahia_roc.v"
def = "$build/deep/final/bahia_roc.def"
gds = "$build/deep/final/bahia_roc.gds"

# The busy mask reaches the bunch domain as the other configuration registers do
[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.busy_mask_held"]
to = ["u_core.u_regs.busy_mask_bunch"]
reason = "busy mask held in the core domain until the bunch-domain copy loads it on the synchronized request toggle, with the rest of the configuration"

# Sign-off configuration of the metal-only change: the busy mask, made on spare cells of the late
# change's routed database
include = ["signoff/bahia_roc.limits.toml", "signoff/bahia_roc.chip.toml"]
name = "bahia_roc-metal"
# The mutant bench of this database compiles one large netlist model; beside other runs its make
# took longer than three times the default time-out, so every time-out is six times the default.
patience = 6
design = "$build/metal/src/design.json"

[vars]
build = "build"

[files]
synth = "$build/metal/synth/bahia_roc.v"
def = "$build/metal/final/bahia_roc.def"
gds = "$build/metal/final/bahia_roc.gds"

# The change starts from the late change's routed database, which is the one that went to masks.
[frozen]
start = "$build/late/final/bahia_roc.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopMetal2"]
reason = "after tape-out only the masks of Metal1 to Metal5 and their vias can change, so every cell, fill cell and pin stays in place and the grid and ring on the two top metals stay as they are"

# The busy mask reaches the bunch domain as the other configuration registers do
[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.busy_mask_held"]
to = ["u_core.u_regs.busy_mask_bunch"]
reason = "busy mask held in the core domain until the bunch-domain copy loads it on the synchronized request toggle, with the rest of the configuration"

# Spares stand for every cell of the change, so no cell may be added, removed, moved or resized
[[goal]]
figure = "metal_cells_changed"
value = "cells_added + cells_removed + cells_moved + cells_resized"
max = 0

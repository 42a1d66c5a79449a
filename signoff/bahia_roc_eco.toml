# Sign-off configuration of the late change: the timed-out column mask, made as an ECO on the
# signed-off routed database of bahia_roc
include = ["signoff/bahia_roc.limits.toml", "signoff/bahia_roc.chip.toml"]
name = "bahia_roc-eco"
design = "$build/late/src/design.json"

[vars]
build = "build"

[files]
synth = "$build/late/synth/bahia_roc.v"
def = "$build/late/final/bahia_roc.def"
gds = "$build/late/final/bahia_roc.gds"

# The ECO starts from the frozen chip's routed database. Pins, pin order, outline and the place of
# every frozen cell stay as they are.
[frozen]
start = "$build/final/bahia_roc.def"
keep = ["pins", "pin_order", "outline", "placement"]
except = ["_34756_", "_34757_", "_34758_", "_34759_", "_34760_", "_34761_"]
reason = "the six AND gates that gave trailer bits 21:16 the header's BCID bits alone (slot_bcid 9:4); the change replaces each with a multiplexer of the mask, so they are removed"

# The change may add or remove at most 2% of the frozen database's cells
[[goal]]
figure = "eco_change_pct"
value = "100.0 * (cells_added + cells_removed) / placed_cells"
max = 2.0

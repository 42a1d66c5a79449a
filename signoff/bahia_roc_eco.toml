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
except = ["_32720_", "_32721_", "_32722_", "_32724_", "_32725_"]
reason = "five of the six AND gates that gave trailer bits 21:16 the header's BCID bits alone; the change replaces each with a multiplexer of the mask, so they are removed (the sixth stays as an input of its bit's new gate)"

# The change may add or remove at most 2% of the frozen database's cells
[[goal]]
figure = "eco_change_pct"
value = "100.0 * (cells_added + cells_removed) / placed_cells"
max = 2.0

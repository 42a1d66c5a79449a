# Sign-off configuration of the bahia_roc chip (one flat level)
include = ["signoff/bahia_roc.limits.toml", "signoff/bahia_roc.chip.toml"]
design = "design.json"

# The build folder can be moved with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/synth/bahia_roc.v"
def = "$build/final/bahia_roc.def"
gds = "$build/final/bahia_roc.gds"


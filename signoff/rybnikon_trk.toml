# Rybnikon-TRK sign-off configuration of the frozen RTL and its layout
include = ["signoff/rybnikon_trk.limits.toml", "signoff/rybnikon_trk.layout.toml"]
design = "design.json"

# Large design: every tool's time-out is four times the default
patience = 4

[files]
synth = "build/synth/rybnikon_trk.v"
def = "build/layout/9_eco.def"
gds = "build/layout/rybnikon_trk.gds"

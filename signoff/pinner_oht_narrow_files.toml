# Pinner-OHT narrow-memory derivative, layout and SRAM model

[files]
synth = "build/narrow/synth/pinner_oht.v"
def = "build/narrow/flow/final.def"
gds = "build/narrow/flow/final.gds"

# SRAM model with plain writes
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]


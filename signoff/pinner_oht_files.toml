# Pinner-OHT layout and SRAM models

[files]
synth = "build/synth/pinner_oht.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# SRAM models with plain writes
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]


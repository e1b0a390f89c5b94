# ============================================================================
# nle.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/nle.limits.toml"
design  = "designs/nle.json"

[files]
synth = "build/nle/synthesis/nle.v"
def   = "build/nle/final/nle.def"
gds   = "build/nle/final/nle.gds"

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

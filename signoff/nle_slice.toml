# ============================================================================
# nle_slice.toml : sign-off configuration of the slice partition
# ============================================================================

include = "signoff/nle_slice.limits.toml"
design  = "designs/nle_slice.json"

[files]
synth = "build/nle_slice/synthesis/nle_slice.v"
def   = "build/nle_slice/final/nle_slice.def"
gds   = "build/nle_slice/final/nle_slice.gds"

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# ============================================================================
# nle_slice.toml : sign-off configuration of the slice partition
# ============================================================================

include = "signoff/nle_slice.limits.toml"
design  = "designs/nle_slice.json"

[files]
synth = "build/nle_slice/synthesis/nle_slice.v"
def   = "build/nle_slice/final/nle_slice.def"
gds   = "build/nle_slice/final/nle_slice.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/nle_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nle_slice.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every slice input comes from a top register and every output goes to one;
# the budgets leave the top about 0.55 ns for the spine wires.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.02, 0.55]
output_ns = [0.0, 0.50]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.02, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# ----------------------------------------------------------------------------
# Scan and memory
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched after placement"

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# The top's memories appear in the testbench, which tests the slice where it
# stands.
[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

# ============================================================================
# nle.toml : sign-off configuration of the top level
# ============================================================================

include = ["signoff/nle.limits.toml", "signoff/nle.power.toml"]
design  = "designs/nle.json"

[files]
synth = "build/nle/synthesis/nle.v"
def   = "build/nle/final/nle.def"
gds   = "build/nle/final/nle.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/nle.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nle.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The specification gives scan no at-speed budget, so in functional mode the
# scan ports get a fifth of the core period outside the block each way.
[[timing.port]]
name      = ["scan_en", "scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.2]
output_ns = [0.0, 0.2]

# ----------------------------------------------------------------------------
# Slice partition
# ----------------------------------------------------------------------------

[vars]
slice_views = "build/nle_slice/views"
slice_lef   = "build/nle_slice/views/nle_slice.lef"

[[macro]]
name = "nle_slice"
lef  = "$slice_lef"
gds  = "build/nle_slice/final/nle_slice.gds"
lib  = { slow = "$slice_views/nle_slice.SS.lib", typical = "$slice_views/nle_slice.TT.lib", fast = "$slice_views/nle_slice.FF.lib" }

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, each released through its domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config.u_handler.access_request"]
reason = "request level of the register access handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config.u_regfile.access_acknowledge"]
reason = "acknowledge level of the register access handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_resets.core_rst"]
reason = "core reset flag seen by the configuration handler"

[[crossing]]
scheme = "qualified"
from   = ["u_config.u_handler.response_word", "u_config.u_handler.access_write_data"]
reason = "address, write flag and data held while the request level is high"

[[crossing]]
scheme = "qualified"
from   = ["u_config.u_regfile.access_read_data"]
reason = "read data held while the acknowledge level is high"

# ----------------------------------------------------------------------------
# Scan and memories
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's own flops are swapped and stitched in the layout flow; the slices' chains are wired through"

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

# ----------------------------------------------------------------------------
# Generated files
# ----------------------------------------------------------------------------

# The bump feed points follow the floorplan, which writes them again on
# every run; the committed copy must be the one of the signed-off floorplan.
[[rebuilt]]
committed = "signoff/nle.power.toml"
built     = "build/nle/floorplan/nle.power.toml"

# ============================================================================
# nle_fast.toml : sign-off configuration of the top at 1.1 GHz
# ============================================================================

include = ["signoff/nle_fast.limits.toml", "signoff/nle.power.toml"]
design  = "designs/nle_fast.json"

[vars]
kit_update  = "build/kit_update"
libraries   = "build/kit_update/lib/NLDM"
slice_views = "build/nle_slice_fast/views"
slice_lef   = "build/nle_slice_fast/views/nle_slice.lef"

# Revision 2 synthesized at 1.1 GHz on the updated kit, which holds no
# banned cell, is the reference of the layout.
[files]
synth = "build/nle_fast/synthesis/nle.v"
def   = "build/nle_fast/final/nle.def"
gds   = "build/nle_fast/final/nle.gds"

# ----------------------------------------------------------------------------
# Corners of the updated kit
# ----------------------------------------------------------------------------

# Liberty without the banned cells and extraction rules with the raised
# M2 to M5 capacitance, as the kit update writes them. The kit's LEF views
# serve, because the updated ones differ only by the banned cells, which
# synthesis and layout never see.
[[corner]]
name = "SS"
rcx  = "$kit_update/rcx_patterns.rules"
lib  = [
  "$libraries/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",  "$libraries/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
  "$libraries/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz", "$libraries/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
  "$libraries/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz", "$libraries/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz",
  "$libraries/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",  "$libraries/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
  "$libraries/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz", "$libraries/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
  "$libraries/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",    "$libraries/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib",
  "$libraries/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz", "$libraries/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
  "$libraries/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz"
]

[[corner]]
name = "TT"
rcx  = "$kit_update/rcx_patterns.rules"
lib  = [
  "$libraries/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",  "$libraries/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz",
  "$libraries/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib.gz", "$libraries/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
  "$libraries/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz", "$libraries/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz",
  "$libraries/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",  "$libraries/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz",
  "$libraries/asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib.gz", "$libraries/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
  "$libraries/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib",    "$libraries/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib",
  "$libraries/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz", "$libraries/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz",
  "$libraries/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib.gz"
]

[[corner]]
name = "FF"
rcx  = "$kit_update/rcx_patterns.rules"
lib  = [
  "$libraries/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz",  "$libraries/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz",
  "$libraries/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib.gz", "$libraries/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz",
  "$libraries/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz", "$libraries/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz",
  "$libraries/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz",  "$libraries/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz",
  "$libraries/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib.gz", "$libraries/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib",
  "$libraries/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib",    "$libraries/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib",
  "$libraries/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz", "$libraries/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz",
  "$libraries/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz"
]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/nle_fast.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nle_fast.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The specification gives scan no at-speed budget, so in functional mode the
# scan ports get a fifth of the core period outside the block each way.
[[timing.port]]
name      = ["scan_en", "scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.182]
output_ns = [0.0, 0.182]

# ----------------------------------------------------------------------------
# Slice partition
# ----------------------------------------------------------------------------

# One speed-grade slice serves all four instances. Its own whole run must
# have judged this GDS.
[[macro]]
name   = "nle_slice"
lef    = "$slice_lef"
gds    = "build/nle_slice_fast/final/nle_slice.gds"
lib    = { slow = "$slice_views/nle_slice.SS.lib", typical = "$slice_views/nle_slice.TT.lib", fast = "$slice_views/nle_slice.FF.lib" }
report = "build/nle_slice_fast/signoff/report.json"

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

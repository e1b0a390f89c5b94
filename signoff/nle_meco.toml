# ============================================================================
# nle_meco.toml : sign-off configuration of the top, revision 2
# ============================================================================

include = ["signoff/nle.limits.toml", "signoff/nle.power.toml"]
design  = "designs/nle_meco.json"

[vars]
kit_update  = "build/kit_update"
libraries   = "build/kit_update/lib/NLDM"
slice_views = "build/nle_slice_meco/views"
slice_lef   = "build/nle_slice_meco/views/nle_slice.lef"

# The reference is revision 2's RTL synthesized as the base was, with its
# banned cells then replaced as in the kit ECO's reference (eco/meco.mk),
# so that it holds no banned cell of the updated kit.
[files]
synth = "build/nle_meco/synthesis/nle.v"
def   = "build/nle_meco/final/nle.def"
gds   = "build/nle_meco/final/nle.gds"

# ----------------------------------------------------------------------------
# Frozen design
# ----------------------------------------------------------------------------

# Revision 2 goes in by metal on the routed top of the kit-update ECO.
# Every cell keeps its master and place, and no via from V4 up and no wire
# from M5 up may change.
[frozen]
start  = "build/nle_eco/final/nle.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "revision 2 is a metal-only change of the kit-updated top, made with spare and revision tie cells that are already placed, on M1 to M4 and the vias V1 to V3 alone"

# ----------------------------------------------------------------------------
# Corners of the updated kit
# ----------------------------------------------------------------------------

# Liberty without the banned cells and extraction rules with the raised
# M2 to M5 capacitance, as the kit update writes them. The kit's LEF views
# still serve, because the updated ones differ only by the banned cells,
# which the layout no longer holds.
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

# One metal-ECO'd slice serves all four instances. Its own whole run must
# have judged this GDS.
[[macro]]
name   = "nle_slice"
lef    = "$slice_lef"
gds    = "build/nle_slice_meco/final/nle_slice.gds"
lib    = { slow = "$slice_views/nle_slice.SS.lib", typical = "$slice_views/nle_slice.TT.lib", fast = "$slice_views/nle_slice.FF.lib" }
report = "build/nle_slice_meco/signoff/report.json"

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

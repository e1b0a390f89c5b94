# ============================================================================
# nle_slice_meco.toml : sign-off configuration of the slice, revision 2
# ============================================================================

include = "signoff/nle_slice.limits.toml"
design  = "designs/nle_slice_meco.json"

[vars]
kit_update = "build/kit_update"
libraries  = "build/kit_update/lib/NLDM"

# The reference is revision 2's RTL synthesized as the base was, with its
# banned cells then replaced as in the kit ECO's reference (eco/meco.mk),
# so that it holds no banned cell of the updated kit.
[files]
synth = "build/nle_slice_meco/synthesis/nle_slice.v"
def   = "build/nle_slice_meco/final/nle_slice.def"
gds   = "build/nle_slice_meco/final/nle_slice.gds"

# ----------------------------------------------------------------------------
# Frozen design
# ----------------------------------------------------------------------------

# Revision 2 goes in by metal on the routed slice of the kit-update ECO,
# which the top places four times. Every cell keeps its master and place,
# and no via from V4 up and no wire from M5 up may change.
[frozen]
start  = "build/nle_slice_eco/final/nle_slice.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "revision 2 is a metal-only change of the kit-updated slice, made with spare cells that are already placed, on M1 to M4 and the vias V1 to V3 alone"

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

# ----------------------------------------------------------------------------
# Allowed structure
# ----------------------------------------------------------------------------

# The window port carries positions p-3 to p+3 for every term count, but no
# term of the first 12 reads the outer symbols (offsets -3 and +3).
[[allow]]
what   = "unread_input"
names  = [
  "win_data[0]", "win_data[1]", "win_data[2]", "win_data[3]", "win_data[4]", "win_data[5]",
  "win_data[6]", "win_data[7]", "win_data[8]", "win_data[9]", "win_data[10]", "win_data[11]",
  "win_data[12]", "win_data[13]", "win_data[14]", "win_data[15]", "win_data[96]", "win_data[97]",
  "win_data[98]", "win_data[99]", "win_data[100]", "win_data[101]", "win_data[102]", "win_data[103]",
  "win_data[104]", "win_data[105]", "win_data[106]", "win_data[107]", "win_data[108]", "win_data[109]",
  "win_data[110]", "win_data[111]"
]
reason = "offset +3 is read only from NLE_TERMS 18 on and offset -3 from 20 on"

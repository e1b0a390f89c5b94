# ============================================================================
# scan.tcl : slice flops swapped to scan flops
# ============================================================================

source flow/nle_slice/setup.tcl

open_stage floorplan

set count [scan_swap scan_en]
puts "scan: $count flops swapped"

save_stage scan

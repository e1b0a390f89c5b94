# ============================================================================
# scan.tcl : top flops swapped to scan flops
# ============================================================================

source flow/nle/setup.tcl

open_top_stage floorplan

# The reset synchronizers have asynchronous resets, which no scan flop has,
# so they keep their flops and stay off the chains.
set count [scan_swap scan_en]
puts "scan: $count flops swapped"

save_stage scan

# ============================================================================
# bumps.tcl : bump array of the chip over the top
# ============================================================================

# One bump per rail every 50 um in each direction. The VSS array is offset by
# half a pitch in x and y from the VDD array, so the rails interleave.
set bump_pitch       50.0
set bump_pad         16.0
set bump_origin(VDD) 12.5
set bump_origin(VSS) 37.5

# The M7, M8 and M9 straps repeat ten times a bump pitch, so that three or
# four straps of each rail run under every pad of that rail.
set strap_pitch [expr {$bump_pitch / 10}]

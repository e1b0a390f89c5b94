.. ============================================================================
.. top_floorplan.rst : top outline, grid density and placement
.. ============================================================================

=====================================
Run record: top floorplan
=====================================

The top outline is a polygonal die of six corners, so rows exist only in
the L and the grid stops at the notch. With the core drawn on the die edge,
the rails along the notch's north edge were dropped and the taps there had
no supply. The core is now inset by one row height (0.27 um) on every edge,
the notch edges included, and every tap reaches both rails.

The first grid had one M7, M8 and M9 strap pair every 10 um. With bump feed
points under each pad (one bump per rail every 50 um, the rails
interleaved), an assumed 40 mW per slice and the memory powers of the
specification, the worst static drop at a slice was 3% of the supply,
against the top's share of 1.5%. The straps now run every 5 um (M8 and M9
1.4 um wide), and the same estimate gives 7.1 mV (1.02%) at S0 on VSS. The
limit would be reached at about 59 mW per slice. The bump array was shifted
over 16 positions against the block, and the feed points of
``signoff/nle.power.toml`` are those of the worst position.

The table below gives the measured floorplan with the slice abstract of the
placed 12-term slice (108.27 x 81.81 um).

============================= ===================
Figure                        Value
============================= ===================
bounding box                  465.696 x 201.420 um
notch                         266.976 x 89.100 um, 25.4%
channels S1 to S2, S2 to S3   10.098 um
spine                         30.240 um
top cells after placement     18,052
SLVT share of the top         2.3%
placed WNS at SS              +46.7 ps
============================= ===================

Paths into and out of the slices were not timed in this run, because the
slice had no timing view yet. The drop figures are the project's own
estimate before the clock tree, not the sign-off analysis, and the LMS clock
gate showed 14.3 mV there because it carries the whole gated clock net.

.. ============================================================================
.. index.rst : table of the layout and sign-off runs
.. ============================================================================

=====================
Runs
=====================

The table below lists the runs that decided something, in order. WNS and
hold are the worst setup slack at SS and hold slack at FF in functional
mode, from the flow's own reports up to placement and from the sign-off
command after routing. n/a marks a figure that the run did not give.

===== =========== ================= ========== ====== ========== ========== ====== =========== ===================
Run   Level       Stage reached     WNS (ps)   TNS    Hold (ps)  Overflow   DRC    Cell area   Record
===== =========== ================= ========== ====== ========== ========== ====== =========== ===================
1     nle_slice   synthesis         -61        n/a    n/a        n/a        n/a    4,617 um2   ``slice_sizing``
2     nle_slice   placement         -172.9     n/a    n/a        n/a        n/a    n/a         ``slice_place``
3     nle_slice   placement         +7.2       0      n/a        n/a        n/a    n/a         ``slice_place``
4     nle_slice   placement         +16.5      0      n/a        n/a        n/a    3,527 um2   ``slice_place``
5     nle_slice   detailed route    +49.0      0      +12.6      0          0      n/a         ``slice_back_end``
6     nle_slice   detailed route    +58.1      0      +12.4      0          0      n/a         ``slice_back_end``
7     nle_slice   sign-off PASS     +44.6      0      +12.1      0          0      3,570 um2   ``nle_slice_signoff``
8     nle         placement         +46.7      0      n/a        n/a        n/a    n/a         ``top_floorplan``
9     nle         sign-off FAIL     +66.4      0      +10.6      0          0      2,987 um2   ``top_back_end``
10    nle         sign-off          +59.1      0      +2.1       0          n/a    n/a         ``top_back_end``
11    nle_slice   ECO PASS          +41.7      0      +12.6      0          0      4,421 um2   ``nle_slice_eco``
12    nle         sign-off PASS     +59.1      0      +2.1       0          0      3,005 um2   ``nle_signoff``
13    nle         ECO PASS          +43.3      0      +5.0       0          0      3,492 um2   ``nle_eco``
14    nle         detailed route    +47.7      0      +3.0       0          0      n/a         ``top_notch_pins``
15    nle         flat timing FAIL  +33.8      0      -7.5       n/a        n/a    n/a         ``top_clock_balance``
16    nle         final stage       +49.0      0      +10.9      0          0      n/a         ``top_clock_balance``
17    nle         sign-off PASS     +33.2      0      +7.2       0          0      2,789 um2   ``top_overlap_budget``
18    nle         ECO route FAIL    -80.7      n/a    +11.4      0          0      n/a         ``top_overlap_budget``
19    nle_slice   release PASS      +44.6      0      +12.1      0          0      3,570 um2   ``release_1_0``
20    nle         release PASS      +58.3      0      +10.0      0          0      2,803 um2   ``release_1_0``
21    nle_slice   ECO release PASS  +41.7      0      +12.6      0          0      4,421 um2   ``release_1_0``
22    nle         ECO release PASS  +43.5      0      +10.9      0          0      3,108 um2   ``release_1_0``
23    nle         final stage       +35.2      0      +8.7       0          0      n/a         ``top_overlap_registers``
24    nle         final stage       +44.4      0      +6.2       0          0      n/a         ``top_overlap_registers``
25    nle         ECO final FAIL    -28.0      -173.9 +6.4       0          0      n/a         ``top_overlap_registers``
26    nle         ECO final         +4.5       0      +10.9      0          0      n/a         ``top_eco_slvt``
27    nle         sign-off PASS     +53.1      0      +6.7       0          0      2,858 um2   ``top_eco_slvt``
28    nle         ECO PASS          +30.0      0      +6.8       0          0      3,169 um2   ``top_eco_slvt``
29    nle         flat timing FAIL  +27.1      0      -7.7       n/a        n/a    n/a         ``top_flat_overlap_hold``
30    nle         flat timing FAIL  -32.6      -686.0 +7.3       n/a        n/a    n/a         ``top_flat_overlap_hold``
31    nle         flat timing FAIL  -7.1       -81.5  +7.1       n/a        n/a    n/a         ``top_flat_overlap_hold``
32    nle         flat timing FAIL  -1.0       -1.2   +6.9       n/a        n/a    n/a         ``top_flat_overlap_hold``
33    nle_slice   release PASS      +44.6      0      +12.1      0          0      3,570 um2   ``release_1_1_1e2c369``
34    nle         release PASS      +53.1      0      +6.7       0          0      2,858 um2   ``release_1_1_1e2c369``
35    nle_slice   ECO release PASS  +41.7      0      +12.6      0          0      4,421 um2   ``release_1_1_1e2c369``
36    nle         ECO release PASS  +30.0      0      +6.8       0          0      3,169 um2   ``release_1_1_1e2c369``
37    nle         flat timing FAIL  -13.8      -169.8 +7.2       n/a        n/a    n/a         ``release_1_1_1e2c369``
38    nle         flat timing FAIL  -4.0       -8.9   +7.7       n/a        n/a    n/a         ``top_flat_overlap_hold``
39    nle         ECO flat FAIL     -8.6       -29.1  +9.2       n/a        n/a    n/a         ``top_flat_overlap_hold``
40    nle         flat timing PASS  +4.3       0      +6.7       n/a        n/a    n/a         ``top_flat_overlap_hold``
41    nle         ECO flat FAIL     -3.9       -3.9   +7.5       n/a        n/a    n/a         ``top_flat_overlap_hold``
42    nle         flat timing FAIL  -3.1       -5.9   +5.8       n/a        n/a    n/a         ``top_flat_overlap_hold``
43    nle         flat timing PASS  +28.6      0      +8.2       n/a        n/a    n/a         ``top_flat_overlap_hold``
44    nle         ECO flat FAIL     -12.7      -117.9 +7.5       n/a        n/a    n/a         ``top_flat_overlap_hold``
45    nle         flat timing PASS  +5.0       0      +8.2       n/a        n/a    n/a         ``top_flat_overlap_hold``
46    nle         ECO flat FAIL     -3.3       -3.3   +6.9       n/a        n/a    n/a         ``top_flat_overlap_hold``
47    nle         flat timing PASS  +12.1      0      +7.3       n/a        n/a    n/a         ``top_flat_overlap_hold``
48    nle         ECO flat FAIL     -13.1      -37.7  +7.5       n/a        n/a    n/a         ``top_flat_overlap_hold``
49    nle         flat timing FAIL  -1.3       -1.3   +7.6       n/a        n/a    n/a         ``top_flat_overlap_hold``
50    nle         ECO flat FAIL     -1.4       -1.4   +9.9       n/a        n/a    n/a         ``top_flat_overlap_hold``
51    nle         ECO flat PASS     +2.6       0      +8.8       n/a        n/a    n/a         ``top_flat_overlap_hold``
52    nle         ECO flat FAIL     -10.9      -16.8  +7.9       n/a        n/a    n/a         ``top_flat_overlap_hold``
53    nle         ECO flat PASS     +5.0       0      +8.8       n/a        n/a    n/a         ``top_flat_overlap_hold``
54    nle         flat timing PASS  +16.4      0      +7.3       n/a        n/a    n/a         ``top_flat_overlap_hold``
55    nle         ECO flat PASS     +15.2      0      +7.9       n/a        n/a    n/a         ``top_flat_overlap_hold``
56    nle_slice   release PASS      +44.6      0      +12.1      0          0      3,570 um2   ``release_1_1``
57    nle         release PASS      +45.2      0      +7.1       0          0      2,915 um2   ``release_1_1``
58    nle_slice   ECO release PASS  +41.7      0      +12.6      0          0      4,421 um2   ``release_1_1``
59    nle         ECO release PASS  +38.8      0      +7.4       0          0      3,208 um2   ``release_1_1``
60    nle         links FAIL        n/a        n/a    n/a        n/a        n/a    n/a         ``links_release_1_0``
61    nle         links FAIL        -195.0     n/a    +152.9     n/a        n/a    n/a         ``links_release_1_0``
62    nle         ECO links FAIL    -234.6     n/a    +154.6     n/a        n/a    n/a         ``links_release_1_0``
63    nle         links PASS        +293.6     n/a    +60.5      n/a        n/a    n/a         ``links_release_1_0``
64    nle         ECO links PASS    +259.6     n/a    +60.4      n/a        n/a    n/a         ``links_release_1_0``
65    nle         drop PASS         n/a        n/a    n/a        n/a        n/a    n/a         ``top_column_b_drop``
66    nle         ECO drop PASS     n/a        n/a    n/a        n/a        n/a    n/a         ``top_column_b_drop``
67    nle         final stage       +20.0      0      +9.2       0          0      n/a         ``top_tree_skew``
68    nle         ECO final         +14.1      0      +6.8       0          0      n/a         ``top_tree_skew``
69    nle         flat timing PASS  +18.7      0      +4.5       n/a        n/a    n/a         ``top_tree_skew``
70    nle         ECO flat PASS     +14.1      0      +1.1       n/a        n/a    n/a         ``top_tree_skew``
71    nle_slice   ECO replacement   -205.6     -45798 +12.1      n/a        0      4,265 um2   ``slice_eco_cost``
72    nle_slice   ECO replacement   -183.5     -41680 +12.1      n/a        0      4,095 um2   ``slice_eco_cost``
73    nle_slice   ECO route         +25.0      0      +12.7      n/a        0      4,423 um2   ``slice_eco_cost``
74    nle_slice   ECO route         -99.5      n/a    +15.4      n/a        0      4,117 um2   ``slice_eco_cost``
75    nle_slice   ECO route         +32.1      0      +12.8      n/a        0      4,287 um2   ``slice_eco_cost``
76    nle_slice   ECO final         +9.5       0      +12.7      n/a        0      4,137 um2   ``slice_eco_cost``
77    nle_slice   ECO final         +5.8       0      +13.3      n/a        0      4,139 um2   ``slice_eco_cost``
78    nle         ECO route         +7.4       0      +10.6      n/a        0      n/a         ``top_tree_skew``
79    nle         ECO route         -49.9      n/a    +10.5      n/a        0      n/a         ``top_tree_skew``
80    nle         ECO final         +21.4      0      +9.4       n/a        0      n/a         ``top_tree_skew``
81    nle         ECO final         +13.0      0      +8.0       n/a        0      n/a         ``top_tree_skew``
82    nle         ECO route         -28.4      n/a    +7.3       n/a        0      n/a         ``top_tree_skew``
83    nle         ECO final         +12.0      0      +8.0       n/a        0      n/a         ``top_tree_skew``
84    nle         flat timing PASS  +31.8      0      +2.2       n/a        n/a    n/a         ``top_tree_skew``
85    nle         ECO flat PASS     +5.8       0      +2.2       n/a        n/a    n/a         ``top_tree_skew``
86    nle         ECO drop PASS     n/a        n/a    n/a        n/a        n/a    n/a         ``top_column_b_drop``
87    nle_slice   release PASS      +44.6      0      +12.1      0          0      3,570 um2   ``release_1_2``
88    nle         release PASS      +39.9      0      +8.6       0          0      2,932 um2   ``release_1_2``
89    nle_slice   ECO release FAIL  +13.2      0      +13.1      0          0      4,139 um2   ``release_1_2``
90    nle         ECO sign-off FAIL +20.7      0      +7.8       0          0      3,169 um2   ``release_1_2``
91    nle_slice   ECO sign-off PASS +13.2      0      +13.1      0          0      4,139 um2   ``release_1_2``
92    nle         ECO sign-off PASS +20.7      0      +7.8       0          0      3,169 um2   ``release_1_2``
93    nle_slice   release PASS      +44.6      0      +12.1      0          0      3,570 um2   ``release_1_2``
94    nle         release PASS      +39.9      0      +8.6       0          0      2,932 um2   ``release_1_2``
95    nle_slice   ECO release PASS  +13.2      0      +13.1      0          0      4,139 um2   ``release_1_2``
96    nle         ECO release PASS  +20.7      0      +7.8       0          0      3,169 um2   ``release_1_2``
97    nle         flat timing PASS  +31.8      0      +2.2       n/a        n/a    n/a         ``release_1_2``
98    nle         ECO flat PASS     +5.8       0      +2.2       n/a        n/a    n/a         ``release_1_2``
99    nle         drop PASS         n/a        n/a    n/a        n/a        n/a    n/a         ``top_column_b_drop``
100   nle         hold groups       n/a        n/a    n/a        n/a        n/a    n/a         ``top_tree_skew``
101   nle         hold groups       n/a        n/a    n/a        n/a        n/a    n/a         ``top_tree_skew``
102   nle_slice   release PASS      +44.6      0      +12.1      0          0      3,570 um2   ``release_1_2``
103   nle         release PASS      +34.0      0      +6.0       0          0      2,868 um2   ``release_1_2``
104   nle_slice   ECO release PASS  +13.2      0      +13.1      0          0      4,139 um2   ``release_1_2``
105   nle         ECO release PASS  +28.3      0      +8.6       0          0      3,108 um2   ``release_1_2``
106   nle         flat timing PASS  +23.9      0      +3.5       n/a        n/a    n/a         ``release_1_2``
107   nle         ECO flat PASS     +5.8       0      +4.0       n/a        n/a    n/a         ``release_1_2``
108   nle         drop PASS         n/a        n/a    n/a        n/a        n/a    n/a         ``top_column_b_drop``
109   nle         ECO drop PASS     n/a        n/a    n/a        n/a        n/a    n/a         ``top_column_b_drop``
110   nle         global route      +22.3      0      +10.1      0          n/a    n/a         ``top_tree_skew``
111   nle         global route      +39.3      0      +10.0      0          n/a    n/a         ``top_tree_skew``
112   nle         global route      +29.3      0      +10.0      0          n/a    n/a         ``top_tree_skew``
113   nle         final stage       +37.3      0      +6.8       0          n/a    n/a         ``top_tree_skew``
114   nle         timing PARTIAL    +48.5      0      +7.8       n/a        n/a    n/a         ``top_tree_skew``
115   nle         ECO equiv FAIL    +20.1      0      +6.4       n/a        n/a    n/a         ``top_tree_skew``
116   nle_slice   final stage       +31.5      0      +13.2      0          0      3,629 um2   ``spare_cells``
117   nle         final stage       +23.3      0      +1.7       0          n/a    2,874 um2   ``spare_cells``
118   nle_slice   ECO final stage   +5.8       0      +13.9      0          0      4,219 um2   ``spare_cells``
119   nle         ECO final stage   +12.2      0      +2.5       0          n/a    3,116 um2   ``spare_cells``
120   nle         flat timing PASS  +22.1      0      +2.6       n/a        n/a    n/a         ``spare_cells``
121   nle_slice   sign-off PASS     +44.6      0      +11.6      n/a        0      3,618 um2   ``release_1_3_base``
122   nle         sign-off FAIL     +46.6      0      +7.2       n/a        n/a    2,809 um2   ``release_1_3_base``
123   nle         drc, lvs PASS     n/a        n/a    n/a        n/a        0      n/a         ``release_1_3_base``
124   nle_slice   ECO sign-off PASS +18.0      0      +11.8      n/a        0      4,179 um2   ``release_1_3_base``
125   nle         flat timing PASS  +23.7      0      +2.0       n/a        n/a    n/a         ``release_1_3_base``
126   nle         ECO flat PASS     +5.4       0      +4.0       n/a        n/a    n/a         ``release_1_3_base``
127   nle         meco flat PASS    +3.3       0      +5.9       n/a        n/a    n/a         ``release_1_3_base``
128   nle_slice   meco FAIL equiv   +16.4      0      +11.8      n/a        0      4,179 um2   ``release_1_3_base``
129   nle         ECO FAIL slew     +24.9      0      +6.6       n/a        0      3,047 um2   ``release_1_3_base``
130   nle         ECO sign-off FAIL +24.9      0      +6.6       n/a        0      3,048 um2   ``release_1_3_base``
131   nle_slice   meco PASS         +16.4      0      +11.8      n/a        0      4,179 um2   ``release_1_3_base``
132   nle         meco PASS         +24.9      0      +6.6       n/a        0      3,048 um2   ``release_1_3_base``
133   nle_slice   release PASS      +44.6      0      +11.6      0          0      3,618 um2   ``release_1_3``
134   nle         release PASS      +46.6      0      +7.2       0          0      2,809 um2   ``release_1_3``
135   nle_slice   ECO release PASS  +18.0      0      +11.8      0          0      4,179 um2   ``release_1_3``
136   nle         ECO release PASS  +24.9      0      +6.6       0          0      3,048 um2   ``release_1_3``
137   nle_slice   meco release PASS +16.4      0      +11.8      0          0      4,179 um2   ``release_1_3``
138   nle         meco release PASS +24.9      0      +6.6       0          0      3,048 um2   ``release_1_3``
139   nle         flat timing PASS  +23.7      0      +2.0       n/a        n/a    n/a         ``release_1_3``
140   nle         ECO flat PASS     +5.4       0      +4.5       n/a        n/a    n/a         ``release_1_3``
141   nle         meco flat PASS    +3.3       0      +5.9       n/a        n/a    n/a         ``release_1_3``
142   nle_slice   fast placement    +12.6      0      n/a        n/a        n/a    n/a         ``speed_grade``
143   nle         fast placement    -1.1       -1.1   n/a        n/a        n/a    n/a         ``speed_grade``
144   nle_slice   fast PASS         +39.5      0      +11.6      0          0      3,978 um2   ``speed_grade``
145   nle         fast PASS         +35.6      0      +1.0       0          0      2,974 um2   ``speed_grade``
146   nle         fast PASS         +38.8      0      +3.7       0          0      3,090 um2   ``speed_grade``
147   nle_slice   release PASS      +44.6      0      +11.6      0          0      3,618 um2   ``release_1_4``
148   nle         release PASS      +46.6      0      +7.2       0          0      2,809 um2   ``release_1_4``
149   nle_slice   ECO release PASS  +18.0      0      +11.8      0          0      4,179 um2   ``release_1_4``
150   nle         ECO release PASS  +24.9      0      +6.6       0          0      3,048 um2   ``release_1_4``
151   nle_slice   meco release PASS +16.4      0      +11.8      0          0      4,179 um2   ``release_1_4``
152   nle         meco release PASS +24.9      0      +6.6       0          0      3,048 um2   ``release_1_4``
153   nle_slice   fast release PASS +39.5      0      +11.6      0          0      3,978 um2   ``release_1_4``
154   nle         fast release PASS +38.8      0      +3.7       0          0      3,090 um2   ``release_1_4``
155   nle_slice   release PASS      +44.6      0      +11.6      0          0      3,618 um2   ``size_estimates``
156   nle         release PASS      +46.6      0      +7.2       0          0      2,809 um2   ``size_estimates``
157   nle_slice   ECO release PASS  +18.0      0      +11.8      0          0      4,179 um2   ``size_estimates``
158   nle         ECO release PASS  +24.9      0      +6.6       0          0      3,048 um2   ``size_estimates``
159   nle_slice   meco release PASS +16.4      0      +11.8      0          0      4,179 um2   ``size_estimates``
160   nle         meco release PASS +24.9      0      +6.6       0          0      3,048 um2   ``size_estimates``
161   nle_slice   fast release PASS +39.5      0      +11.6      0          0      3,978 um2   ``size_estimates``
162   nle         fast release PASS +38.8      0      +3.7       0          0      3,090 um2   ``size_estimates``
===== =========== ================= ========== ====== ========== ========== ====== =========== ===================

Run 1 is the 16-term slice before the term table was reordered. Run 9
failed only its drop check (1.80% and 2.13% against 1.5%), and run 10 is the
top with the denser M5 straps over the snapshot memories, judged for slack,
clocks, electrical limits and drop (1.12%). The top's cell area excludes the
slices. Run 14 is the top routed again with the narrower rule for the
router's markers at the notch pins. Its figures are the route stage's own,
and its DRC count leaves out those 134 markers. Run 15 is the flat timing
check on the hierarchy of runs 7 and 12, whose hold figure is the flat one
at SS. Run 16 is the top with the balanced clock tree and without the
placer's kept buffers, from the flow's own reports. Runs 17 and 18 are the
top with an overlap output budget of 250 ps and its ECO, which was taken
back. Runs 19 to 22 are the release run of commit ``e542bb1``, from a fresh
clone, whose figures equal those of the closure's whole runs on the same
files. Runs 23 to 25 are the top with the overlap output
registers at facing pins and its ECO, from the flow's own final reports. Runs 38 to 55 are the
flat timing checks of attempts 4 to 14 on the overlap outputs, before the
ECO ("flat timing") and after it ("ECO flat"), with the flat check's own
figures; attempts 8, 11 and 13 share one top before the ECO (run 45), as
do 9 and 12 (run 47). Runs 56 to 59 are the release run of release 1.1
(commit ``82335cd``), whose own checks all passed.
Run 26 is the top's ECO with SLVT for the paths still late, from the flow's
final report, and runs 27 and 28 are the whole sign-off runs of that build
(commit ``c1dca4e``). Runs 29 to 32 are the flat timing check of the top
with the slices flat, on that build and on three attempts at the overlap
outputs' hold that were not kept; their WNS and hold are the flat ones at
SS and FF.
Runs 67 to 70 are the top with the register file's read path on one
branch and the LMS clock gate sized against the coefficient store, and
its ECO, from the flow's final reports and the flat checks. Runs 71 to 77
are the slice's ECO on the start of release 1.1, from the flow's own
extraction: the replacement alone by the rules of release 1.1 and of
release 1.2, the attempts on the rules and on the repair (1.1's rules with
absorbed inverters, the repair on extracted wires, the kept rules), and
the ECO with its recoveries at commits ``3035623`` and ``54a7474``. Runs
78 to 83 are the top's ECO attempts of ``top_tree_skew`` section 5 and
runs 84 and 85 the flat checks of the build of ``54a7474``, and run 86
the drop check at column B's offsets on that build's ECO'd top. Runs 87
to 89 are the first release run of release 1.2 (commit ``e16bfae``), which
stopped at the slice ECO's record check, and run 90 the whole run of the
top's ECO on the working build, which failed its levels check. Runs 91
and 92 are the whole runs with ``--record`` of both ECOs on the working
build of ``7a3d174``, and runs 93 to 98 the release run of release 1.2
(commit ``de1099c``) with its flat checks. Run 99 is the drop check at
column B's offsets on the top of release 1.2 before the ECO, and run 100
the trial removal of the top's global-route hold buffers by group
(``make hold-groups``). Run 101 is the same on the top whose hold repair
pads only missed ends, runs 102 to 107 the release run of that top
(commit ``9e93036``) with its flat checks, and runs 108 and 109 the drop
check at column B's offsets on that top before and after the ECO.
Runs 110 and 111 are the top to global route on release 1.2's scripts
(commit ``f9c4e4d``) and with the LMS update stage on a copy of the
engine's clock gate (commit ``4ef31a6``), and run 112 with the LMS gated
subtree built before the register tree (commit ``c474c43``), built in one
build folder, with the stage's own figures. Runs 113 to 115 are the gate
copy's finish stage, its sign-off run of the timing checks alone and its
ECO, whose own equivalence check gave no answer; the ECO's WNS and hold are
the flow's final ones.
Runs 33 to 36 are the first release run of release 1.1 (commit ``1e2c369``), and
run 37 is its flat timing check of the ECO'd top.
Runs 60 to 64 are the overlap link check of the hand-off views: run 60 on
release 1.0's views by position, which were not timed because no pin faces,
runs 61 and 62 on the same views by name, before and after the ECO, and runs
63 and 64 on release 1.1's views by name. Their WNS and hold are the worst
setup slack at SS and hold slack at FF over the four links of the view.
Runs 65 and 66 are the drop check at column B's bump offsets and four other
shifts on release 1.1's top before and after the ECO, which gave at worst
1.195% and 1.247% against 1.5%.

Runs 133 to 141 are the release run of release 1.3 (commit ``de0049e``)
from a fresh clone; the drop at column B's offsets and the link check of
the same run are in ``runs/release_1_3.rst``. Run 130 failed only on the
stale pending row of its slew miss, which its slew buffers had cured.
Runs 121 to 128 are the whole sign-off runs and own checks of release 1.3's
merged base on one working build of commit ``de28737``; run 122 failed only
its DRC and LVS, on a GDS older than the database, and run 123 passed them
on the GDS streamed again. Runs 116 to 120 are the base of release 1.3 with spare cells, built from
an empty build folder. Their WNS and hold are the flow's own figures at
the final stage, the worst over the corners that the stage times, and not
the sign-off command's.

Runs 142 to 146 are the first layout of the 1.1 GHz speed grade
(``nle_slice_fast`` and ``nle_fast``) on one working build, at placement
from the flow's own reports and signed off by whole runs with
``--record``. Run 146 is the top built again with a finer delay buffer
and a hold margin of 15 ps, after run 145's flat timing failed; the
slice's figures of run 144 were given again by a later run on the same
layout.

Runs 147 to 154 are the release run of release 1.4 (commit ``70821d2``)
from a fresh clone, whose own checks were run a second time in the same
clone after the disk filled (``runs/release_1_4.rst``).

Runs 155 to 162 are the run of commit ``4a17b85`` from a fresh clone,
with the size checks at the specification's estimates, the locked limits
and V4 frozen in the metal ECO (``runs/size_estimates.rst``).

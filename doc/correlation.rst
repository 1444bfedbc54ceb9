.. ==========================================================================
.. correlation.rst
.. Wire estimates of the flow against extraction
.. ==========================================================================

===================
Correlation record
===================

1. The figure
=============

scripts/wire_correlation.tcl takes every routed signal net longer than
50 um (clock nets have their own wire values) and compares the delay from
its driver to its latest load, estimated and extracted, in one session with
the same SS Liberty views, delay calculator and derates, and coupling
grounded at its full value. The target is 95 % of the nets within 10 %.

- Estimate: ``estimate_parasitics -global_routing`` on the guides stored in
  the database and the set-up's layer values (build/setup/layer_rc.tcl).
  The detailed router runs without ``-save_guide_updates``, so the guides
  are those of global route. A net that the ECO creates or whose pins it
  changes has the guides of the ECO's incremental global route, every other
  net keeps its own, and the ECO's detailed route follows both; each counts
  like any other. No routed length or via count enters the estimate.
- Extraction: the kit's rules (rcx_patterns.rules) with the kit's cut
  resistance, as sign-off extracts. set_layer_rc -via writes the flow's
  estimate values into the database's cut layers, where the extractor reads
  them; up to release 1.0 the flow's SPEF therefore carried 19.1 ohm per
  V1 to V3 cut against the kit's 17.2, and the figure was taken against it
  (43.4 % on R08's layout). flow/kit_cuts.tcl now restores the kit's values
  before every flow extraction, and on R08's layout the figure reads 47.4 %
  against sign-off's SPEF and the same against the script's own extraction.

2. Split of the error
=====================

make correlation-split (scripts/correlation_split.tcl and .py) reads each
long net's routed segments and vias, its guides and its pins, builds Elmore
trees from them, and changes one thing at a time. On the routed tree, guide
length means each layer's segments scaled to the guides' length on that
layer, and guide vias each cut layer's vias scaled to the guides' count
(a via where guide boxes of adjacent layers overlap). The extraction's R
rows take the rules' R per layer and the kit's cut resistance with the
set-up's layer C. The table is that of R08's layout (2,933 nets, against
sign-off's extraction). The Elmore model reads a median 1.04 (estimate) and
1.06 (extraction) of the timing engine's delays, so the model rows are
compared with each other, not with the first.

============================================================= ==========
Estimate built from                                           Within 10 %
============================================================= ==========
Guides, flow's values (timing engine, the figure)             47.4 %
Guides, flow's values (model)                                 43.7 %
Routed tree, guide length and vias, flow's values             40.0 %
Routed tree, routed vias, guide length, flow's values         32.9 %
Routed tree, routed length, guide vias, flow's values         45.6 %
Routed tree, routed length and vias, flow's values            21.8 %
Routed tree, guide length and vias, extraction's R            11.5 %
Routed tree, routed vias, guide length, extraction's R        43.2 %
Routed tree, routed length, guide vias, extraction's R        12.2 %
Routed tree, routed length and vias, extraction's R           63.6 %
Same, with each net's own extracted C per um                  73.3 %
============================================================= ==========

Per net, at the median (5th and 95th percentile): routed over guide length
1.029 (0.995, 1.118), routed over guide vias 1.93 (1.00, 2.84), extracted C
per um over the layer value 1.035 (0.727, 1.194). Over all long nets the
router made 2.52 V2 cuts, 3.49 V3 cuts and 2.64 V4 cuts for each cut of the
guides, and moved a fifth of the guides' M2 wire to M3 and M4.

- With the extraction's per-layer R, the router's vias take the share from
  11.5 % to 43.2 % and its length adds little: the vias set the level. The
  flow's layer R (the larger of kit and rules, times 1.11) carries that
  level on average, which is why the flow's values beat the physical ones.
- The spread is the capacitance. A least-squares fit of log(estimated over
  extracted delay) explains 62.4 % of its variance by each net's extracted
  C per um over the layer value, 11.8 % by its routed over guide length and
  3.5 % by its routed over guide vias (63.8 % by the three).
- The C per um depends on the wiring around each net. Nets with half their
  wire or more on M2 to M4 are 54.0 % within 10 % (2,111 nets); nets mostly
  on M5 to M7 34.4 % (622), and those with 30 % or more of their wire over
  the SRAMs, whose obstructions leave nothing below M5, 17.2 % at a median
  C of 0.740 of the layer value (192).
- The bound: even the router's own tree with the extraction's R and each
  net's own mean C per um reaches 73.3 %. A per-layer value puts C evenly
  along a layer, so no set of them can reach 95 % on this layout.

3. Attempts
===========

=========================================================== ========= ===========
Attempt (cause)                                             Layout    Within 10 %
=========================================================== ========= ===========
Rules' C at the track occupancy (coupling)                  R07       4.2 %
C fitted to the extraction, via R folded into layer R       R07       23.9 %
Kit or rules R times 1.11 (via level), the flow's values    R07       46.5 %
Extraction R, cut R times routed/guide vias (vias)          R08       39.0 %
Same, R and C times routed/guide length per layer (length)  R08       35.7 %
Layer plan G2: long nets on M4 to M7 (router's vias)        R11 G2    47.0 %
Fitted C and cut R on G2's routing (values after the move)  R11 G2    37.9 to
                                                                      46.5 %
Layer plan G5: long nets on M3 and M4 (C of M5 to M7)       R11 G5    45.4 %
=========================================================== ========= ===========

The R07 rows were taken against the flow's own SPEF, the others against the
kit's cut resistance. G2 did what it aimed at: its long nets routed 1.47
vias for each guide via at the median instead of 1.93, and on M2 the router
kept the guides' length (17,868 um routed against 17,969 um of guide), with
5.4 % fewer vias in all. The figure stayed, since the vias were not the
spread. G5 kept the long nets on M3 and M4, where R08's nets correlated
best, but the denser layers then spread their C as well (48.9 % within
10 % on those nets, against 54.0 %), and the figure fell. Run R11 has the
trials' figures.

The set-up's values stay, beside the kit's, the rules' (one neighbour at
minimum spacing) and the C fitted by least squares to the long nets'
extracted C. R in ohm/um, C in fF/um; the flow's cut resistance is the
kit's times 1.11 (19.1 ohm for V1 to V3).

===== ====== ====== ====== ====== ====== ====== ========== ==========
Layer Kit R  Rules  Flow R Kit C  Rules  Flow C Fitted C   Fitted C
             R                    C             R08        R11 G2
===== ====== ====== ====== ====== ====== ====== ========== ==========
M2    46.2   29.7   51.3   0.185  0.135  0.185  0.188      0.153
M3    36.3   31.3   40.3   0.154  0.141  0.154  0.164      0.167
M4    20.3   18.0   22.5   0.189  0.166  0.189  0.195      0.184
M5    19.3   19.0   21.4   0.172  0.167  0.172  0.159      0.165
M6    11.9   11.9   13.2   0.176  0.156  0.176  0.166      0.183
M7    12.5   12.5   13.9   0.147  0.172  0.172  0.151      0.172
===== ====== ====== ====== ====== ====== ====== ========== ==========

The placement estimate (signal R times 1.62 and C times 1.07, clock R times
2.04, over the mean of the layers) read 0.943 of the extracted R and 0.971
of the C of R08's signal nets, 1.098 and 1.007 on G2's routing, and 0.70 of
the clock nets' R on both (medians over nets of 2 fF or more). Its factors
stay, since the CTS margin rests on them; section 4 gives the drop that the
release run measured.

4. Release figures
==================

On the ECO's layout of run R12 (the flow with G2's layer plan and the
flow's set-up values), 48.0 % of the 2,921 nets over 50 um have their
estimate within 10 % of the extracted wire delay. On ECO 1's layout of run
R14, which adds 223 cells and routes their nets anew, the figure is 48.5 %
of 2,924 nets. The split on that layout
(make correlation-split):

============================================================= ==========
Estimate built from                                           Within 10 %
============================================================= ==========
Guides, flow's values (timing engine, the figure)             48.0 %
Routed tree, routed length and vias, flow's values            25.5 %
Routed tree, routed length and vias, extraction's R           65.6 %
Same, with each net's own extracted C per um                  73.0 %
============================================================= ==========

Routed over guide vias is 1.48 at the median (1.93 on R08), routed over
guide length 1.02, and extracted C per um spreads from 0.72 to 1.21 of the
layer value, explaining 64.3 % of the variance of the error. The detailed
router's guide coverage, averaged over the long nets, is 90.2 % on M2,
90.7 % on M3, 90.0 % on M4, 80.7 % on M5, 92.2 % on M6 and 65.3 % on M7.

The drop of the 500 worst setup endpoints from CTS, on the calibrated
placement estimate, to R12's extracted layout:

================== ==========
Point              Drop
================== ==========
Median             -19.2 ps
90th percentile    -9.0 ps
99th percentile    -0.0 ps
Worst              10.7 ps
================== ==========

The 40 ps CTS margin covers it (R08: 33.3 ps at worst).

5. Open
=======

The wire-delay target stays open in signoff/pending at its best figure.
What limits it is the extracted capacitance per um of each net, set by the
wiring around it (section 2); the guides now hold the router's layers, and
the vias the router adds are carried by the layer values on average.

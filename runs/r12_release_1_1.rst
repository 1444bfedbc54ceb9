.. ==========================================================================
.. r12_release_1_1.rst
.. Release run of release 1.1
.. ==========================================================================

==========================
R12 Release 1.1
==========================

1. Run
======

``make signoff`` in a fresh clone of commit 86327c4, placed beside the
locked limits, with an empty build folder and an empty HOME, at eight
threads. Against release 1.0 it carries the extraction with the kit's cut
resistance (09d3ba0), the split of the wire-delay error (9405d63), the layer
adjustments that put the long nets on M4 to M7 and the router's guide
coverage (3508366), and an ECO that routes every net again (86327c4).

Two clones came before it:

- The first, at d09f0e7, stopped in the ECO's detailed route of its 27
  touched nets with DRT-1231: two D pins of configuration flops
  (``u_cfg.g_rule[31].low_word[24]``, ``u_cfg.g_rule[13].high_word[9]``)
  had no access point, on nets the ECO had not touched. With eff2bc2
  pulled into it, its ECO ran again, took those two nets' wires too and
  routed again in the same session. That route ended with 18 faults that
  64 iterations left, shorts and end-of-line spacing of the split clock leaf
  against its neighbours, and its sign-off was stopped.
- The second, made at eff2bc2, was brought to 86327c4 during its detailed
  route, before its ECO began. Its layout equals R12's: the DEF is the same
  line for line past its header, the GDS differs only in its time stamp,
  and the ECO's report, its log lines and the own checks' figures are the
  same. The release sign-off, the hand-off views, the further DRC draws and
  the split below were run on that copy while R12's own sign-off ran.

86327c4 routes every signal and clock net again on its guides once the ECO's
incremental global route is done.

The whole run took 1 h 40 min. Stage times, from R12's logs:

========================= =========
Stage                     Minutes
========================= =========
Synthesis                 2
Floorplan                 1
Placement                 6
Clock tree                5
Global route and repair   5
Detailed route            22
Fill, final report, GDS   4
ECO, its report and GDS   28
Sign-off run              16
Own checks                9
========================= =========

2. Through the stages
=====================

Up to the clock tree the databases equal R08's (placement +62.8 ps at SS,
SLVT 10.4 %, 2,783 hold buffers at the tree). From global route on:

============================================ ============== ==============
Figure                                       R08            R12
============================================ ============== ==============
Setup WNS at SS after the tree               +65.3 ps       +65.3 ps
Hold WNS at FF after the tree                +13.2 ps       +13.2 ps
Setup WNS at SS after global route           +50.8 ps       +61.3 ps
Hold WNS at FF after global route            +10.1 ps       +10.1 ps
Detailed route, violations per iteration     30,422 ... 0   14,213, 2,487,
                                             (8)            1,715, 29, 1,
                                                            1, 0 (7)
Setup WNS at SS, extracted, before the ECO   +41.1 ps       +66.0 ps
Hold WNS at FF, extracted, before the ECO    +4.4 ps        +3.1 ps
Setup WNS at SS after the ECO                +41.1 ps       +66.4 ps
Hold WNS at FF after the ECO                 +5.2 ps        +7.2 ps
Wire after the ECO                           600.8 mm       599.4 mm
Vias after the ECO                           903,014        853,644
============================================ ============== ==============

R08's extracted figures came from the flow's SPEF with the flow's cut
resistance, R12's from the kit's. Global route had no overflow (M2 46.0 %,
M3 39.9 %, M4 39.2 %, M5 17.7 %, M6 20.2 %, M7 3.4 % of the adjusted
resources). The ECO split one clock leaf (clkbuf_leaf_34 of the west
register tap, 15 sinks on a copy of its driver), inserted 14 hold buffers,
found 27 nets with new or changed pins, and routed all 72,248 nets again;
its detailed route ended clean after seven iterations (14,176, 2,561,
1,891, 25, 1, 1, 0), with no antenna round.

3. Sign-off
===========

.. code-block:: text

    PASS  lock, placement, size, structure, grid, design, crossings,
          coverage, lvs, electrical, parasitics, slack, corners, bench,
          equiv, macros, power, exceptions, constrained, clocks, sdc, ir,
          routing, gatesim, drc, rtl, mutants, goals (28 in all)
    N/A   frozen, rebuilt, antenna (the kit has no antenna rules), levels,
          faults, record (20 figures written to runs/signoff.csv)
    SIGNOFF PASS rex_engine: 28 passed

============================= ================================================
Check                         Worst path and slack
============================= ================================================
Setup, func, SS, core_clk     res_ready to u_result.res_data[36], +76.6 ps
Hold, func, FF, core_clk      g_lane[2].u_lane.g_context[1].avail_here to
                              avail_after (scan input), +7.2 ps
Hold, func, SS                job_data[14] to u_intake.buffer_data[14],
                              +21.7 ps
Setup, func, SS / FF, hclk    +745.5 / +967.2 ps
Hold, func, SS / FF, hclk     +39.5 / +12.8 ps
Setup, shift, SS              reset paths under set_max_delay, +930.6 ps;
                              core_clk +5,710.1 ps
============================= ================================================

Clock slew at TT is at most 43.3 ps, the mean core_clk arrival at SS
288.4 ps with 49.1 ps of skew by sign-off's count, and port skew 25.0 ps.
Static drop is 0.96 % (6.7 mV), power on the workload 62.89 mW at TT
(50.23 mW in the SRAMs), LVS clean, 71,865 placed cells at 54.5 %
utilization, mutants 28 of 30 and 18 of 20, coverage 100 % of lines and
branches. DRC: no judged marker on sign-off's 79 windows, with 54,396
markers in the 17 rules that stock blocks break too.

On the second clone's copy of the layout:

- ``signoff run signoff/rex_engine.toml --release``, with its own output
  folder, ended ``SIGNOFF PASS rex_engine: 29 passed``, the lock judged and
  the record check passing 22 of 22 items against runs/signoff.csv.
- ``make handoff`` wrote the views and read them back: 7 passed, 0 failed.
  The integration notes carry its clock and port figures.
- Sign-off's DRC with ``--only drc --seed N``, each with its own output
  folder, four more draws besides sign-off's own:

  ============= ======= ============== =================================
  Draw          Windows Judged markers Markers in the stock rules
  ============= ======= ============== =================================
  sign-off's    79      0              54,396 in 17 rules
  --seed 3      79      0              54,778 in 16 rules
  --seed 4      79      0              53,155 in 16 rules
  --seed 5      79      0              53,729 in 16 rules
  --seed 6      79      0              51,890 in 16 rules
  ============= ======= ============== =================================

  The --release run drew sign-off's 79 windows again. The five draws judged
  199 distinct windows of the die's 391 (scripts/drc_windows.py, which
  names a window by the corner of its clip); the other 192 were not
  checked. Their markers fall in 18 rules: GATE.ACTIVE.S.4, GATE.S.1,
  LIG.LISD.S.7, LIG.S.4-5, M1.S.2, M1.S.4-5, M1.S.6, M4.S.3, M4.S.4,
  M4.S.5, M5.S.5, V0.S.1, V1.S.4, V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2,
  V6.M7.AUX.2 and V7.M8.AUX.2, all of which sign-off counts as rules that
  stock blocks break too.

``make own-checks-bad`` on R12's layout caught 8 of 8 faults: clock tree
347.8 ps of skew, SLVT 47.07 %, pins off their edge, wire delay 0.4 %, drop
5.21 %, slack drop 798.3 ps, reset paths in shift, chain 0 broken.

4. Own checks
=============

=================== ================================ =================================
Check               Limit                            R12
=================== ================================ =================================
clock_tree_check    insertion 350 ps, skew 80 ps     336.0 ps, 56.2 ps: pass
vt_share            SLVT at most 32 %                11.78 %: pass
wire_correlation    95 % of nets within 10 %         48.0 % of 2,921: fail
cts_route_slack     drop within the 40 ps margin     10.7 ps worst: pass
floorplan_check     outline, pins, macros, grid      67 of 67: pass
reset_paths         no reset-to-output path          none in func or shift: pass
scan_shift_sim      each chain shifts its length     8 chains: pass
=================== ================================ =================================

The drop of the 500 worst setup endpoints from CTS to the extracted layout
is -19.2 ps at the median, -9.0 ps at the 90th percentile, -0.0 ps at the
99th and 10.7 ps at most (u_intake.job_second[41], whose data wire grew by
23.4 ps while both clocks came earlier). R08's worst was 33.3 ps.

5. Wire-delay correlation
=========================

``make correlation-split`` on the second clone's copy of R12's layout
(build/correlation/split.txt), whose wire_correlation rows equal R12's:

============================================================= ==========
Estimate built from                                           Within 10 %
============================================================= ==========
Guides, flow's values (timing engine, the figure)             48.0 %
Routed tree, guide length and vias, flow's values             47.7 %
Routed tree, routed length and vias, flow's values            25.5 %
Routed tree, routed length and vias, extraction's R           65.6 %
Same, with each net's own extracted C per um                  73.0 %
============================================================= ==========

The long nets routed 1.48 vias for each guide via at the median (1.93 on
R08) and 1.02 of the guide length; their extracted C per um spread from
0.72 to 1.21 of the layer value (5th and 95th percentile) and explains
64.3 % of the variance of the estimate's error, the vias 0.4 % and the
length 2.8 %. The router's guide coverage (5_route_guide_coverage.csv),
averaged over the long nets: M2 90.2 %, M3 90.7 %, M4 90.0 %, M5 80.7 %,
M6 92.2 %, M7 65.3 %; 26.4 % of them lie 90 % or more inside their guides on
every layer.

.. ==========================================================================
.. r14_release_1_2.rst
.. Release run of release 1.2
.. ==========================================================================

==========================
R14 Release 1.2
==========================

1. Run
======

``make signoff`` in a fresh clone of commit 3c08b15, placed beside the
locked limits, with an empty build folder and an empty HOME, at eight
threads. It rebuilds the released layout of release 1.1 (the base flow and
the timing ECO), builds functional ECO 1 on it, signs off both layouts side
by side and runs the own checks on ECO 1's layout. Against run R13 it keeps
new flops off clock leaves over 40 ps of slew at SS (3c08b15).

The whole run took 2 h 13 min (``time``: real 133 min 10 s), on a machine
that ran the DRC draws and the second clone's checks beside it. Stage times,
from R14's logs:

============================== =========
Stage                          Minutes
============================== =========
Synthesis                      2
Floorplan                      1
Placement                      7
Clock tree                     5.5
Global route and repair        5
Detailed route                 22
Fill, final report, GDS        4.5
Timing ECO, its report and GDS 27
ECO 1's synthesis              1.5
ECO 1's script                 14
ECO 1's report and GDS         4
Both sign-off runs, side by    36
side at four threads each
Own checks                     8
============================== =========

A first clone at 4e8a216 was stopped in placement when 3c08b15 was made;
its clone and build folder were made anew for R14, but the stopped run's
last lines landed in R14's log file.

A second clone, made at 4cf065b, built the released layout with ``make
eco`` while ECO 1 was written, and was brought to 3c08b15 before its own
``make signoff``, which ran only ECO 1's stages. Its layouts equal R14's:
both DEFs (released and ECO 1's) are the same line for line past their
headers, the GDS differ only in their time stamps, and the patched synthesis
only in the source paths of its attributes. Its two sign-off runs ended
SIGNOFF PASS as R14's did, and its own checks gave R14's figures. The
hand-off views, ``make own-checks-bad``, the further DRC draws and the
reset-term timing of section 3 ran on that copy while R14 ran.

2. Released layout
==================

The released layout equals release 1.1's: the DEF of R14's timing ECO is
the same line for line past its header as R12's, and the flow's final report
gives R12's figures (+66.4 ps setup at SS, +7.2 ps hold at FF). Its sign-off
(SIGNOFF PASS rex_engine: 28 passed) wrote R12's figures to runs/signoff.csv
unchanged.

3. ECO 1
========

The gate patch of 223 cells (34 flops) went onto the released layout with
no repair cell: cells added 223, removed 0, moved 0, resized 0, and 388 nets
rerouted by sign-off's count. 258 fill cells gave way to new cells, and 396
new ones fill their free sites. The detailed route of the 323 touched nets
ended clean after five iterations with no DRT-1231 and no antenna round.
The 34 new flops hang on leaves of at most 35.3 ps of slew at SS before the
ECO.

============================================ ============== ==============
Figure                                       Release 1.1    Release 1.2
============================================ ============== ==============
Setup WNS, func, SS / TT / FF                +76.6 / +225.7 +77.3 / +220.7
                                             / +301.7 ps    / +300.0 ps
Hold WNS, func, SS / TT / FF                 +21.7 / +14.1  +21.7 / +10.9
                                             / +7.2 ps      / +4.5 ps
Clock pin slew at TT                         43.3 ps        44.9 ps
core_clk insertion / skew (clock_tree_check) 336.0 / 56.2   336.1 / 56.3
Mean latency / skew, sign-off's count        288.4 / 49.1   288.6 / 49.2
Wire / vias                                  599,413 um /   602,463 um /
                                             853,644        858,330
Placed cells / cell area                     71,865 /       72,088 /
                                             10,692 um2     10,721 um2
Power, workload at TT                        62.89 mW       62.95 mW
SLVT share                                   11.78 %        11.85 %
============================================ ============== ==============

The worst hold at FF, +4.5 ps, is a new scan hop (``u_cfg.err_count[31]``
to ``err_count[4]``), which sign-off times with scan_en at 0 as well. The
worst setup path is release 1.1's (res_ready to ``u_result.res_data[36]``).

The patch forms its counter's reset from the reset synchronizer's output, as
rex_reset_sync does, so the synchronizer's flop drives 4.7 fF instead of
2.3 fF, at 71 ps of slew instead of 39. The reset term that gates job_ready
and res_valid is 23.7 ps later at SS, job_ready's clock-to-output in the
Liberty view goes from 556.6 to 579.3 ps, and its setup slack from +413.9
to +391.3 ps. This was found in the hand-off figures after the run; a later
ECO should take the reset from the released reset tree instead.

4. Sign-off
===========

.. code-block:: text

    rex_engine:      SIGNOFF PASS rex_engine: 28 passed
    rex_engine_eco1: SIGNOFF PASS rex_engine_eco1: 29 passed
                     (frozen, equiv and goals among them; record N/A,
                     20 figures written to runs/signoff.csv)

equiv proved 12,107 of 12,107 registers' next states, clocks and resets, 101
of 101 outputs and 975 macro inputs of the layout equal to the patched
sources' synthesis, with scan_en and test_mode at 0. frozen found no change
of ports, pins, pin order, outline or placement, and 34 clock tree changes,
the new flops, as listed. Mutants on the patched copy 28 of 30 and 18 of 20,
coverage 100 % of 1,423 lines and 640 branches, gatesim 24 of 24.

``signoff run signoff/rex_engine_eco1.toml --release``, in R14's own clone
with its own output folder after R14 had written its figures to
runs/signoff.csv, ended ``SIGNOFF PASS rex_engine_eco1: 30 passed``, the
lock judged and the record check passing 22 of 22 items. It took 19 min at
six threads.

5. Hand-off
===========

``make handoff`` on the second clone's copy of ECO 1's layout wrote the views
and read them back: 7 passed, 0 failed, in 9 min 48 s. ``make
handoff-compare`` against release 1.1's LEF (from R12's layout):

.. code-block:: text

    PASS lef_pins_compare: 249 pins and the size 221.022 x 169.56 equal

The clock figures of the views are R12's with 34 more core_clk sinks
(12,023): 228.0 to 320.7 ps at SS, 56.3 ps of skew. The port figures moved by
the reset term of section 3 (job_ready 576.0 to 579.3 ps clock-to-output at
SS, res\_ up to 719.1 ps, core_rst_n -198.2 ps setup); the integration notes
carry R14's figures.

6. DRC draws
============

Sign-off's DRC with ``--only drc --seed N`` for N from 3 to 18, each with its
own output folder, ran on the second clone's copy of ECO 1's layout, three
or four at a time at two or three threads each, beside R14. A draw took 14
to 21 min. Every draw, sign-off's own included, judged 79 windows and found no
judged marker. Their markers in the rules that stock blocks break too are
given below.

============== ================ ================================
Draw           Windows          Markers in the stock rules
============== ================ ================================
sign-off's     79               54,609 in 17 rules
--seed 3 to 18 79 each          49,385 to 56,779 in 15 to 17
                                rules
============== ================ ================================

The 17 draws judged 249 distinct windows of the die's 391
(scripts/drc_windows.py); the other 142 were not checked. The draws overlap
far more than independent draws of 79 would (those would reach about 380),
and the last three added three windows, so further draws would reach few of
the rest. Their markers fall in 18 rules: GATE.ACTIVE.S.4, GATE.S.1,
LIG.LISD.S.7, LIG.S.4-5, M1.S.2, M1.S.4-5, M1.S.6, M4.S.3, M4.S.4, M4.S.5,
M5.S.5, V0.S.1, V1.S.4, V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2, V6.M7.AUX.2
and V7.M8.AUX.2, all of which sign-off counts as rules that stock blocks
break too.

7. Own checks
=============

=================== ================================ =================================
Check               Limit                            R14, ECO 1's layout
=================== ================================ =================================
clock_tree_check    insertion 350 ps, skew 80 ps     336.1 ps, 56.3 ps: pass
vt_share            SLVT at most 32 %                11.85 %: pass
wire_correlation    95 % of nets within 10 %         48.5 % of 2,924: fail
cts_route_slack     drop within the 40 ps margin     10.6 ps on 485: pass
floorplan_check     outline, pins, macros, grid      66 of 67, scan:balance: fail
reset_paths         no reset-to-output path          none in func or shift: pass
scan_shift_sim      each chain shifts its length     8 chains, 1,744 the longest: pass
=================== ================================ =================================

Both failures stand in signoff/pending. ``make own-checks-bad`` on the
second clone's copy caught 8 of 8 faults: clock tree 347.8 ps of skew, SLVT
47.11 %, pins off their edge, wire delay 0.4 %, drop 5.21 %, slack drop
798.2 ps, reset paths in shift, chain 0 broken.

8. Not checked
==============

- DRC judged 249 of the die's 391 windows over the draws above; the other
  142 were not checked.
- Power and IR drop rest on typical-only SRAM views and are estimates.
- The wrap of ERR_COUNT at 2^32 and an hclk reset during ERR_COUNT traffic
  are not simulated.
- No mutant of the draw fell in ECO 1's logic.

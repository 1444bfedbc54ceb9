.. ==========================================================================
.. r15_eco2.rst
.. Metal-only ECO 2 on ECO 1's layout, development run
.. ==========================================================================

==========================
R15 Metal-only ECO 2
==========================

1. Run
======

flow/eco2.tcl on a copy of R14's build folder, whose content stamps equal
R14's, so that ECO 1's final database is release 1.2's. The ECO ran at four
threads with scripts from commits 8a7c539 to 67562c0, and its sign-off
(``signoff run signoff/rex_engine_eco2.toml``, without ``--record``) and the
own checks at four and two. The ECO rewires 18 scan hops and 5 reset loads
and routes the 26 touched nets alone (ECO 2's notes, eco/eco2/notes.rst).

============================== ======================================
Step                           Time
============================== ======================================
Chain table and what-if timing 3 min and 4 min (454 hops)
ECO script to the routed odb   19.5 min, 11.5 of them detailed route
Final report and GDS           4 min
Sign-off run                   about 30 min at four threads
============================== ======================================

2. What failed on the way
=========================

Three trials stopped before the one that landed.

- The first was stopped by hand in detailed routing, because flow/eco2.tcl
  was edited while OpenROAD still read it. Nothing of it is used.
- The second stopped at ODB-0370: the spares were marked dont_touch before
  their inputs were moved, and a dont_touch pin cannot be disconnected. The
  mark now follows the rewiring.
- The third stopped at the new hold gate before routing (FLW-1011). The plan
  had estimated the hop from ``u_cfg.g_rule[11].high_word[16]`` to
  ``g_rule[22].high_word[18]`` at 13.6 ps, and the timer gave 7.6 ps with
  the hop wired, because the estimate left out the common clock path that
  the timer credits (review finding G2). make eco2-plan now times every
  candidate hop alone before it chooses (scripts/eco2_whatif.tcl), and the
  estimates ran up to 6 ps above the timed figures on the 454 candidates.

.. code-block:: text

   [ERROR FLW-1011] Hop u_cfg.g_rule\[11\].high_word\[16\]$_DFF_P_ to
   u_cfg.g_rule\[22\].high_word\[18\]$_DFF_P_ would hold at 7.6 ps, below 10.0.

3. The landed trial
===================

The plan that make eco2-plan wrote from the timed candidates moves six runs
of 4, 8, 20, 14, 9 and 4 flops. Its least hold before routing is 15.8 ps and
its longest hop 7.94 um, and 3 of its 18 cuts lie between clock-gate groups.
Running make eco2-plan again at two threads wrote the same plan.

.. code-block:: text

   [INFO FLW-0998] Reset loads go to net10092, whose nearest sink is 3.9 um
   from their centre.
   [INFO FLW-1001] Plan: 6 scan moves and 18 hops on 18 nets, 5 reset loads
   and 6 spare inputs on 8 nets, 26 nets in all.
   [INFO DRT-0199]   Number of violations = 109.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-1014] PASS def_nets_diff: 26 of 72513 nets changed, all 26
   planned ones allowed
   [INFO FLW-1005] Chain lengths: 1715 1715 1716 1716 1716 1716 1716 97, as
   the plan orders them.

The before-and-after figures of the flow's own reports are given below.

================================ ============== ==============
Figure                           ECO 1 (R14)    ECO 2 (R15)
================================ ============== ==============
Core chains 0 to 6, flops        1,711 to 1,744 1,715 to 1,716
Setup WNS at SS, flow report     +65.0 ps       +65.0 ps
Hold WNS at FF, flow report      +4.5 ps        +4.4 ps
sync_n's QN load and slew at SS  4.7 fF, 71 ps  2.3 fF, 39 ps
job_ready arrival at SS          624.7 ps       602.9 ps
                                 (+23.7)        (+1.9)
res_valid arrival at SS          771.3 ps       752.7 ps
                                 (+20.0)        (+1.4)
Wire, vias                       602,463 um,    602,400 um,
                                 858,330        858,324
Nets changed (def_nets_diff)     -              26 of 72,513
================================ ============== ==============

The arrivals are those of the own check reset_term against release 1.1's
layout (601.0 and 751.3 ps). job_ready comes back to 1.9 ps of release
1.1, within the 2 ps bound but close to it. R16's record traces the rest to
the clock arrival at the synchronizer's flop, which ECO 1's new flops delay
by 1.5 ps.

The hops' hold at FF on the flow's extraction (scripts/eco2_hops.tcl) lies
between 16.0 and 35.7 ps, with SI slews of 6 to 69 ps. The timer reads no
path to an SI pin with scan_en at 1 from the kit's SDFH views, since their
conditional arcs are off there, so the check reads each hop with scan_en at
0, where the same unconditional arc is timed. Sign-off's shift mode does time
the SI pins, and its worst FF hold there is a hop that ECO 1 made.

4. Sign-off and own checks
==========================

On R15's layout sign-off passed 29 checks and failed only its record check,
since the run was made without ``--record`` and runs/signoff.csv had no row
for rex_engine_eco2 yet (antenna, rebuilt, levels and faults had nothing to
judge). The frozen check found 0 changes in ports, pins, pin order, outline,
placement, base layers and clock tree against ECO 1's database, and the
goals read 0 cells added, removed, resized and moved and 26 nets rerouted,
at most 26.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 140 s
   PASS  equiv        6 of 6 items passed, 151 s
   PASS  slack        36 of 36 items passed, 329 s
   PASS  drc          3 of 3 items passed, 1447 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF FAIL rex_engine_eco2 (not signed off): 29 passed; failed: record;
   not applicable: antenna, rebuilt, levels, faults

The own checks passed but for wire_correlation (48.4 %) and for scan_hops,
which then read the SI pins with scan_en at 1 and found no path. It was
changed to read them with scan_en at 0 as above, and then passed at FF
(16.0 ps at the worst hop). floorplan_check passed 68 of 68, scan:balance
and the new scan:synchronizers among them, and reset_term read +1.9 ps on
job_ready and +1.4 ps on res_valid.

5. What went unchecked
======================

R15 is a development run on a copy of R14's layout. Its figures are
superseded by the release run R16, which built the base, ECO 1 and ECO 2 in a
clone and signed all three off.

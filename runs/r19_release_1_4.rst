.. ==========================================================================
.. r19_release_1_4.rst
.. Release run of release 1.4
.. ==========================================================================

==========================
R19 Release 1.4
==========================

1. Run
======

One clone of the repository, placed beside the locked limits, with an empty
build folder and an empty HOME, at eight threads. It was made at commit
69d3ef4, whose base, timing-ECO, ECO 1 and ECO 2 stages read the same files
as release 1.4's, and ``make eco2`` rebuilt releases 1.1, 1.2 and 1.3 there
from nothing. The clone was then brought to commit e584c32 with ``git
pull``, and ``make signoff`` found every earlier stage's inputs unchanged by
their content stamps, synthesized ECO 3's copy, ran flow/eco3.tcl, signed
off the four layouts side by side at four threads each and ran the own
checks on ECO 3's layout. The patched copies of the sources were written
again, because the documents that they carry had changed, and were not
synthesized again except ECO 3's, which had no synthesis yet.

Stage times, from R19's logs, are given below. The machine also ran the
development run's sign-off and hand-off beside it.

============================== =========
Stage                          Minutes
============================== =========
make eco2, base to ECO 2       119
ECO 3's synthesis              2
ECO 3's script                 12.5
ECO 3's report and GDS         4.5
Four sign-off runs, side by    35
side at four threads each
Own checks                     14
============================== =========

The DEFs of release 1.1's, ECO 1's, ECO 2's and ECO 3's layouts equal those
of the development run R18 past their headers, so the hand-off views and
the handoff-compare of R18 hold for R19's layout.

2. ECO 3
========

The script moved the four pins of the plan, routed the five touched nets
alone (5 violations, then none), found no antenna and no net outside the
plan changed, and kept every chain as ECO 2 ordered it.

.. code-block:: text

   [INFO FLW-1114] _076913_/A (NOR2x1_ASAP7_75t_R) moves from _025662_ to net83.
   [INFO FLW-1114] _076914_/A2 (AOI21x1_ASAP7_75t_R) moves from _011661_ to _025930_.
   [INFO FLW-1114] _118027_/A2 (AO21x1_ASAP7_75t_R) moves from _011661_ to _025930_.
   [INFO FLW-1114] u_hclk_reset_sync.meta_n$_DFF_P_/D (SDFHx1_ASAP7_75t_L) moves from net83 to _025931_.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-1120] PASS def_nets_diff: 5 of 72513 nets changed, all 5 planned ones allowed
   [INFO FLW-1123] Chain lengths: 1715 1715 1716 1716 1716 1716 1716 97, as ECO 2 orders them.

The flow's own reports before and after the ECO are given below. The
column before times ECO 2's layout with ECO 3's constraints, so its hold
of hresetn is that of the pin's path to meta_n's D.

================================ ============== ==============
Figure (flow report)             Before         After
================================ ============== ==============
Setup WNS at SS                  +76.8 ps       +76.8 ps
Hold WNS at SS                   +4.8 ps        +21.7 ps
Hold WNS at FF                   -6.1 ps        +4.4 ps
hresetn hold at SS / FF          +4.8 / -6.1 ps +51.8 / +16.4 ps
                                                (before route)
hresetn setup at SS / FF         +1,103.1 /     +774.2 /
                                 +1,138.7 ps    +981.4 ps
                                                (before route)
================================ ============== ==============

3. Sign-off
===========

``make signoff`` ran the four sign-offs side by side with ``--record``.
Two of them, rex_engine_eco1 and rex_engine_eco3, were killed by the kernel
for want of memory about three minutes in, after their design check, while
the development run's hand-off wrote its Liberty views beside them. The
summary of ``make signoff`` therefore read "no verdict" for both, and the
target failed. Both were run again in the same clone on the same layouts
with ``--record``, one at a time beside the other jobs.

============================== ===================================== ==========
Configuration                  Verdict                               Run
============================== ===================================== ==========
rex_engine                     SIGNOFF PASS, 28 passed               make signoff
rex_engine_eco1                SIGNOFF PASS, 29 passed               again
rex_engine_eco2                SIGNOFF PASS, 29 passed               make signoff
rex_engine_eco3                SIGNOFF PASS, 29 passed               again
rex_engine_eco3, --release     SIGNOFF PASS, 30 passed, record 22    after
============================== ===================================== ==========

Each covers func and shift at SS, TT and FF with the lock judged (antenna,
rebuilt, levels, faults and record had nothing to judge). For
rex_engine_eco3 the frozen check found no change of ports, pins, pin order,
outline, placement, base layers or clock tree against ECO 2's database, the
goals read 0 cells added, removed, resized and moved and 5 nets rerouted,
and equivalence proved the layout against ECO 3's synthesis (69,458 cells by
sign-off's count), the two spare flops included. The bench ran the copy's
twelve runs, with the first-cycle checks in reset_hclk and reset_core, on
the RTL and, in gatesim, on the synthesis and the final netlist from three
random starts and from all ones (24 of 24).

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 220 s
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed, 1280 s
   PASS  drc          3 of 3 items passed, 1622 s
   PASS  mutants      2 of 2 items passed, 1780 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS rex_engine_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``signoff run signoff/rex_engine_eco3.toml --release`` then ran on R19's
layout with the record that the rerun wrote, and passed every release bar:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS rex_engine_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults

Sign-off's figures of ECO 3's layout are given below, with release 1.3's
(R16) beside them.

================================ ================== ==================
Figure                           Release 1.3 (R16)  Release 1.4 (R19)
================================ ================== ==================
Setup, func, SS / TT / FF        +77.3 / +220.7 /   +77.3 / +220.7 /
                                 +299.7 ps          +299.7 ps
Hold, func, SS / TT / FF         +21.7 / +10.9 /    +21.7 / +10.9 /
                                 +4.4 ps            +4.4 ps
Setup, shift, SS / FF            +930.7 /           +930.7 /
                                 +1,095.1 ps        +1,095.0 ps
hresetn hold, SS / TT / FF       false path         +63.7 / +41.0 /
(sign-off's timing tables)                          +24.1 ps
Clock slew at TT                 45.0 ps            45.0 ps
Wire, vias                       602,400 um,        602,401 um,
                                 858,324            858,328
Power, IR drop                   62.95 mW, 0.96 %   62.95 mW, 0.96 %
Mutants, ECO's copy              28 of 30,          28 of 30,
                                 18 of 20           18 of 20
Coverage, lines and branches     100 %, 100 %       100 %, 100 %
================================ ================== ==================

4. Own checks
=============

scripts/signoff.sh ran the own checks on ECO 3's layout with ECO 3's
constraints. 15 of 16 passed, and wire_correlation failed as on every
release.

.. code-block:: text

   clock_tree_check    PASS clock_tree_check: insertion at most 350 ps, skew at most 80 ps
   vt_share            PASS vt_share: SLVT share at most 32 %
   wire_correlation    FAIL (exit 1) FAIL wire_correlation: 48.4 % of nets within 10 %, below 95 %
   cts_route_slack     PASS cts_route_slack: no endpoint drops by more than the margin
   floorplan_check     PASS grid:VSS                 every shape and supply pin joined to the pins
   reset_paths         reset_paths: PASS in mode func
   reset_paths_shift   reset_paths: PASS in mode shift
   scan_shift_sim      PASS scan_shift_sim: every chain shifts its pattern in exactly its length
   scan_hops_ff        eco2_hops: PASS at FF in mode func
   scan_hops_ss        eco2_hops: PASS at SS in mode func
   reset_proof         PASS eco2_reset_proof: eco1__109_ equals net10092 for every input
   reset_timing_ss     reset_timing: PASS at SS
   reset_timing_tt     reset_timing: PASS at TT
   reset_timing_ff     reset_timing: PASS at FF
   eco3_reset_proof    PASS eco3_reset_proof: _025931_ equals hresetn and _062160_ its inverse, 4 of 4 proofs
   reset_term          PASS reset_term: job_ready 602.5 ps (+1.5), res_valid 752.4 ps (+1.1) against the reference, within 2.0

The figures are those of R18: clock_tree_check 336.1 ps of insertion and
56.3 ps of skew, vt_share 11.85 %, cts_route_slack 10.6 ps worst drop with
15 endpoints through ECO 1's cells listed apart, floorplan_check 68 of 68
with scan:balance at 1,715 to 1,716 and 4 of 4 synchronizer first stages,
wire_correlation 48.4 % of 2,925 nets. reset_timing read hresetn over 28
endpoints, one corner a session:

======== ============ ============
Corner   Setup (ps)   Hold (ps)
======== ============ ============
SS       +757.1       +62.0
TT       +897.3       +39.1
FF       +973.5       +22.1
======== ============ ============

``make own-checks-bad`` on R18's layout, which equals R19's, caught 16 of
16, among them reset_timing on an SDC that gives hresetn 2,450 ps of the
2,500 ps period outside and eco3_reset_proof on ECO 2's netlist.

5. What failed or went unchecked
================================

- The first sign-offs of rex_engine_eco1 and rex_engine_eco3 in ``make
  signoff`` were killed for want of memory, so R19's ``make signoff`` ended
  in failure. Their reruns in the same clone are the verdicts above.
- ``make handoff`` and ``make handoff-compare`` ran on R18's layout, whose
  DEF equals R19's, and not in R19's clone.
- DRC was judged on sign-off's 79 sampled windows of 391.
- Power and IR drop rest on typical-only SRAM views.
- The bench does not cover a core_clk stopped across an hclk reset
  (finding H10), which the documents exclude.

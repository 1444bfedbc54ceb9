.. ==========================================================================
.. r18_eco3.rst
.. Metal-only ECO 3 on ECO 2's layout, development run
.. ==========================================================================

==========================
R18 Metal-only ECO 3
==========================

1. Run
======

R18 rebuilt releases 1.1 to 1.3 from an empty build folder at eight threads
on commit e4ba9d3 (``make eco2``), on a machine whose build cache had been
emptied, then ran flow/eco3.tcl on ECO 2's final database with the scripts of
the working tree between commits 252fa9d and 0b5877c. ECO 3 takes the hclk
domain's reset from hresetn without the synchronizer (ECO 3's notes,
eco/eco3/notes.rst) by moving four pins of the slave's reset term and its
spare synchronizer, and routes the five touched nets alone. Sign-off
(``signoff run signoff/rex_engine_eco3.toml``, without ``--record``) and the
own checks ran at four threads each, beside the release run's flow.

============================== ======================================
Step                           Time
============================== ======================================
Base to ECO 2 (make eco2)      2 h 10 min
ECO 3's synthesis              2 min
ECO 3's script to the routed   13 min, 8 of them detailed route
odb
Final report and GDS           4 min
Sign-off run                   about 32 min at four threads
============================== ======================================

2. What failed on the way
=========================

Three trials stopped or failed before the one that landed.

- A trial of the script on release 1.1's base layout stopped at the new hold
  gate before routing (FLW-1116). With hresetn timed, the path from the pin
  through its port buffer to meta_n's D held at 4.4 ps at SS and -6.6 ps at
  FF (scripts/reset_timing.tcl on the same layout), as review finding H5
  had warned. meta_n's D was then given a pin move of its own.
- The second trial on that layout got past the gate and stopped in detailed
  routing on two pins of rex_cfg that had no access point (DRT-1231). That
  layout is not a released one, and the same route on ECO 2's layout ran
  clean, so the cause was not pursued.
- The first ECO on ECO 2's layout gave meta_n's D its own inverted QN, so
  that the spare would hold its value. Sign-off failed equivalence with both
  spares' next states undecided (finding H6). meta_n's D now takes the
  AOI21's output, which carries hresetn, and equivalence then passed.

.. code-block:: text

   [ERROR FLW-1116] hresetn min slack 4.4 ps at slow, below 10.0.
   ERROR equiv        5 of 6 items passed, 135 s
           error registers: 2 of 12107 registers' next states are undecided:
           u_hclk_reset_sync.meta_n, u_hclk_reset_sync.sync_n

3. The landed trial
===================

The script found the three cells of the slave's reset term by structure from
sync_n's QN, checked the function of each net before it moved a pin, and
moved four pins. Before routing, the worst hresetn hold was 16.4 ps at FF
and 51.8 ps at SS. The route ended with no violation and no antenna, and no
net outside the plan changed.

.. code-block:: text

   [INFO FLW-1114] _076913_/A (NOR2x1_ASAP7_75t_R) moves from _025662_ to net83.
   [INFO FLW-1114] _076914_/A2 (AOI21x1_ASAP7_75t_R) moves from _011661_ to _025930_.
   [INFO FLW-1114] _118027_/A2 (AO21x1_ASAP7_75t_R) moves from _011661_ to _025930_.
   [INFO FLW-1114] u_hclk_reset_sync.meta_n$_DFF_P_/D (SDFHx1_ASAP7_75t_L) moves from net83 to _025931_.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-1120] PASS def_nets_diff: 5 of 72513 nets changed, all 5 planned ones allowed
   [INFO FLW-1123] Chain lengths: 1715 1715 1716 1716 1716 1716 1716 97, as ECO 2 orders them.

The before-and-after figures of the flow's own reports and the own checks
are given below. ECO 2's column times ECO 2's layout with ECO 3's
constraints.

================================ ============== ==============
Figure                           ECO 2          ECO 3
================================ ============== ==============
hresetn hold at FF, flow report  -6.1 ps        +16.4 ps
                                 (meta_n's D)   (before route)
hresetn setup at SS, flow report +1,103.1 ps    +774.2 ps
                                                (before route)
Setup WNS at SS, flow report     +76.8 ps       +76.8 ps
Hold WNS at FF, flow report      +4.4 ps        +4.4 ps
job_ready arrival at SS          602.9 ps       602.5 ps
                                 (+1.9)         (+1.5)
res_valid arrival at SS          752.7 ps       752.4 ps
                                 (+1.4)         (+1.1)
Synchronizer first stages        5 of 5         4 of 4
(scan:synchronizers)
Nets changed (def_nets_diff)     26 of 72,513   5 of 72,513
================================ ============== ==============

The arrivals are those of reset_term against release 1.1's layout (601.0
and 751.3 ps). ECO 2's figures are run R16's.
job_ready and res_valid come 0.4 and 0.3 ps closer to release 1.1 than in
ECO 2. The NOR2's moved pin took a load and its wire off test_mode's
inverse, which also feeds the core reset term's AOI21, and the extraction
around the core synchronizer's QN changed with it. meta_n is no longer a
synchronizer's first stage, since its D now comes from logic of its own
clock, so scan:synchronizers counts four.

4. Sign-off and own checks
==========================

On R18's layout sign-off passed 29 checks and failed only its record
check, since the run was made without ``--record`` and runs/signoff.csv had
no row for rex_engine_eco3 yet (antenna, rebuilt, levels and faults had
nothing to judge). The frozen check found 0 changes in ports, pins, pin
order, outline, placement, base layers and clock tree against ECO 2's
database, and the goals read 0 cells added, removed, resized and moved and 5
nets rerouted, at most 5. Equivalence proved the layout against ECO 3's
synthesis with the two spare flops in it.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 150 s
   PASS  equiv        6 of 6 items passed, 203 s
   PASS  slack        36 of 36 items passed, 290 s
   PASS  gatesim      24 of 24 items passed, 1210 s
   PASS  drc          3 of 3 items passed, 1603 s
   PASS  mutants      2 of 2 items passed, 1818 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF FAIL rex_engine_eco3 (not signed off): 29 passed; failed: record;
   not applicable: antenna, rebuilt, levels, faults

Sign-off's figures equal release 1.3's at every corner but the wire and
vias: setup +77.3, +220.7 and +299.7 ps and hold +21.7, +10.9 and +4.4 ps in
func at SS, TT and FF, shift setup +930.7 and +1,095.0 ps at SS and FF, 602,401
um of wire and 858,328 vias (ECO 2: 602,400 um, 858,324). In its timing
tables the worst hresetn hold is +63.7, +41.0 and +24.1 ps at SS, TT and
FF, at meta_n's D.

The own checks passed but for wire_correlation (48.4 % of 2,925 nets, as
on ECO 2's layout). reset_timing read hresetn at each corner in a session
of its own, over 28 endpoints:

======== ============ ============ ============================================
Corner   Setup (ps)   Hold (ps)    Worst endpoints
======== ============ ============ ============================================
SS       +757.1       +62.0        setup u_ahb_slave.held_addr[11], hold meta_n
TT       +897.3       +39.1        the same
FF       +973.5       +22.1        the same
======== ============ ============ ============================================

eco3_reset_proof proved _025931_ equal to hresetn and _062160_ to its
inverse, 4 of 4 proofs with test_mode free, and reset_term read +1.5 ps on
job_ready and +1.1 ps on res_valid. The draws of the mutant probe on ECO 3's
copy, each with its own output folder, caught 28, 30, 29 and 28 of 30 and
18, 18, 20 and 19 of 20 in control for the default draw and seeds 1 to 3,
as on release 1.3's sources.

``make handoff`` on R18's layout wrote the views and read them back, 8 of 8
checks passed, and ``make handoff-compare`` against release 1.3's LEF, which
the hand-off's layout step wrote from ECO 2's layout, found 249 pins and the
size equal. In the SS view hresetn now has a setup of 346.7 ps and a hold
of -43.1 ps against hclk (158.4 and -9.7 ps at FF), where release 1.3's had
a setup of 17.3 ps alone, and ``make reset-term`` read job_ready's
clock-to-output at 558.1 ps, 1.5 ps above release 1.1's.

5. What went unchecked
======================

R18 is a development run. Its figures are superseded by the release run
R19, which built the four layouts in a clone and signed them off.

.. ==========================================================================
.. r07_signoff.rst
.. Whole flow from a clean checkout, GDS and the sign-off verdict
.. ==========================================================================

=====================================
R07 First whole sign-off run
=====================================

1. Run
======

``make signoff`` in a fresh clone of the repository at commit 47fdc68, with
an empty build folder and an empty HOME, eight threads: synthesis,
floorplan, placement with the scan stitch, clock tree, global and detailed
route, fill, extraction and GDS, the timing ECO on the routed database with
its own final report and GDS, then ``signoff run signoff/rex_engine.toml
--record`` and the own checks (scripts/signoff.sh). The RTL is that of commit
5842e2a.

While the run was in its clock tree and route stages, commits 45efb58 and
415efae were pulled into the clone. Of what they changed, the flow stages
that had not yet run read only flow/eco.tcl (the ECO without repair_design,
with port buffers and the slew fix); the SDC's changes (shift mode holds the
resets, each exception a -comment) touch no constraint of func, the mode the
flow builds in, and reach the result only through sign-off and the own
checks, which read constraints/rex_engine.sdc themselves.

Stage times, from the flow's logs:

========================= =========
Stage                     Minutes
========================= =========
Synthesis                 2
Floorplan                 1
Placement                 9
Clock tree                7
Global route and repair   9
Detailed route            41
Fill, final report, GDS   7
ECO, its report and GDS    28
========================= =========

2. Implementation
=================

Placement and the clock tree came out as in run R06 (the power grid's M8
change moves no cell): setup +74.3 ps at SS after placement, and after the
tree 138 delay cells and 2,138 hold buffers, with setup +45.1 ps at SS and
hold +24.6 ps at SS and +13.2 ps at FF on placement parasitics.

Global route converged with no overflow; its repair inserted 3 buffers for
slew and 30 hold buffers. The flow's report, with the stage's margins of
20 ps setup and 10 ps hold:

.. code-block:: text

    Layer    Resource    Demand   Usage
    M2         656948    263669   40.14%
    M3         973181    331842   34.10%
    M4         746443    223843   29.99%
    M5         817063    103369   12.65%
    M6         679065     94642   13.94%
    M7         790753     10465    1.32%
    Total wirelength: 738663 um

    slow   setup WNS     24.1 ps  TNS        0.0 ps
    slow   hold  WNS     23.0 ps  TNS        0.0 ps
    fast   setup WNS    276.6 ps  TNS        0.0 ps
    fast   hold  WNS     10.0 ps  TNS        0.0 ps

Detailed route ended with no violation after eight iterations (30,506,
4,744, 3,747, 85, 8, 3, 3, 0), with 602,860 um of wire and 894,144 vias.
check_antennas found nothing after global and detailed route. The final
report (reports/6_final_timing.rpt, extracted SPEF read for each corner):

.. code-block:: text

    slow   setup WNS     36.4 ps  TNS        0.0 ps
    slow   hold  WNS     20.9 ps  TNS        0.0 ps
    fast   setup WNS    283.3 ps  TNS        0.0 ps
    fast   hold  WNS     -5.7 ps  TNS      -21.1 ps

3. ECO
======

flow/eco.tcl read the routed database with its extracted SPEF for each
corner, buffered the output ports that a cell other than a buffer drove,
took the two drivers of pins over their slew limit to the next stronger
cell, repaired setup and hold with margins of 10 ps and 5 ps, placed the new
and resized cells with every other cell locked, and rerouted the 63 nets
that they touch. Its detailed route ended clean after four iterations
(172, 10, 17, 0), and check_antennas found nothing. From its report
(reports/7_eco.rpt) and log:

.. code-block:: text

    10 output ports buffered: res_data[58], res_data[59], res_data[60],
       res_data[61], res_data[62], scan_out[0], scan_out[1], scan_out[2],
       scan_out[3], scan_out[7].
    Slew: place7989 from BUFx5_ASAP7_75t_L to BUFx6f_ASAP7_75t_L.
    Slew: place9478 from BUFx5_ASAP7_75t_L to BUFx6f_ASAP7_75t_L.
    Inserted 20 hold buffers.

    Before the ECO, from 6_final.spef
      slow   setup WNS     36.4 ps  TNS        0.0 ps
      slow   hold  WNS     20.9 ps  TNS        0.0 ps
      fast   setup WNS    283.3 ps  TNS        0.0 ps
      fast   hold  WNS     -5.7 ps  TNS      -21.1 ps
    After, extracted again
      slow   setup WNS     36.4 ps  TNS        0.0 ps
      slow   hold  WNS     20.9 ps  TNS        0.0 ps
      fast   setup WNS    283.3 ps  TNS        0.0 ps
      fast   hold  WNS      5.0 ps  TNS        0.0 ps
    Nets rerouted                    63

4. Sign-off
===========

``signoff run signoff/rex_engine.toml -j 8 --record``, inside ``make
signoff``, judged the ECO's layout in func and shift at SS, TT and FF. It
ended SIGNOFF FAIL: besides DRC, every failure was a row of signoff/pending
that was left from before the first routed layout and under which nothing
failed any more. A sign-off run of the routed database before the ECO
(``-D variant=base``) had shown the same DRC markers, hold at FF of
-5.4 ps on four endpoints, 46 pins over the slew limit at SS and the four
unbuffered scan outputs, which the ECO mended.

With the pending rows replaced by the open items of this run (commit
e24f4a8), ``signoff run signoff/rex_engine.toml -j 6 --record`` on the same
layout ended:

.. code-block:: text

    PASS  size, structure, grid, design, crossings, equiv, lvs, coverage,
          electrical, parasitics, slack, corners, bench, macros, power,
          routing, gatesim, ir, exceptions, constrained, clocks, sdc, rtl,
          mutants, goals and placement (26 in all)
    OPEN  drc          3 of 5 items passed
    N/A   lock (no locked copy beside the clone), frozen, antenna (the kit
          has no antenna rules), rebuilt, levels, faults, record (the
          figures were written to runs/signoff.csv)
    SIGNOFF OPEN rex_engine (not signed off): 26 passed; open: drc

DRC, the one open check:

.. code-block:: text

    fail rule/M6.W.2: 153 of 'Max. vertical width of M6 : 640nm' at
         (12.37, 31.48), (17.77, 31.48), (50.17, 31.48) and 150 more
    fail rule/V7.M7.EN.1: 28 of 'Min. enclosure of V7 by M7 on at least two
         opposite sides : 11nm' at (130.98, 70.06), (125.58, 70.06),
         (55.57, 138.70) and 25 more

The M6.W.2 markers stand 5.4 um apart at y = 31.48 um, where the VDD M5
straps cross a VDD M8 strap; the V7.M7.EN.1 markers sit where VSS M5 straps
cross the edge of a VSS M8 strap. Both are in the via stacks from M5 to the
M8 mesh, which the grid fix of this run gave VDD for the first time.

The worst setup path at SS in func, with the 625 ps budget of res_ready:

.. code-block:: text

    Startpoint: res_ready (input port clocked by core_clk)
    Endpoint: u_result.res_data[28]$_SDFFCE_PN0P_
              0.6250    0.9380 ^ input external delay
              0.0473    0.9904 ^ input152/Y (BUFx2_ASAP7_75t_L)
              0.0850    1.1709 ^ _090023_/Y (NOR2x1_ASAP7_75t_R)       fanout 8
              0.0528    1.3055 v _115553_/Y (AND2x2_ASAP7_75t_SL)      fanout 19
              0.0665    1.3720 v place7546/Y (BUFx5_ASAP7_75t_L)       fanout 18
              0.0612    1.4332 v _115895_/Y (AO221x2_ASAP7_75t_SL)
                        1.4598   data required time
                        0.0266   slack (MET)

Worst slack by clock, from sign-off's setup.rpt and hold.rpt of each mode
and corner (ps):

.. code-block:: text

    mode   corner  core_clk setup  core_clk hold  hclk setup  hclk hold
    func   SS             +26.6          +20.9        +759.1      +40.4
    func   FF            +273.9           +5.0        +968.7      +13.6
    shift  SS          +5,728.2          +20.9      +5,787.6      +40.4
    shift  FF          +5,816.8           +5.0      +5,857.0      +13.6

Other figures of the run: static IR drop 0.96 % (6.7 mV), power 62.93 mW on
the workload at TT (50.24 mW in the SRAMs), core_clk mean latency 288.4 ps
and skew 56.6 ps by sign-off's count, clock slew 47.0 ps, utilisation
54.2 %, 602,916 um of wire and 894,390 vias, 70,594 placed cells.

5. Own checks
=============

scripts/signoff.sh ran the own checks on the ECO's layout after sign-off
(build/own_checks/summary.txt):

.. code-block:: text

    clock_tree_check    FAIL (exit 1) FAIL clock_tree_check: insertion 353.8 ps above 350 ps
    vt_share            PASS vt_share: SLVT share at most 32 %
    wire_correlation    FAIL (exit 1) FAIL wire_correlation: 37.0 % of nets within 10 %, below 95 %
    cts_route_slack     FAIL (exit 1) FAIL cts_route_slack: slack drops by 51.0 ps, more than the 40.0 ps margin
    floorplan_check     PASS (67 passed, 0 failed, grid:VDD and grid:VSS among them)
    reset_paths         reset_paths: PASS in mode func
    reset_paths_shift   reset_paths: PASS in mode shift
    scan_shift_sim      PASS scan_shift_sim: every chain shifts its pattern in exactly its length

The figures: core_clk insertion 353.8 ps and skew 64.1 ps, the latest sinks
``u_cfg.g_rule[42].high_word[*]`` behind their clock gate; SLVT 11.99 %;
37.0 % of 2,865 nets over 50 um within 10 %; the largest CTS-to-route drop
51.0 ps, on ``u_dispatch.slot_copies[38]``, from 123.9 to 73.0 ps of slack;
8 chains shifted, the longest of 1,711 flops.

``scripts/own_checks_bad.sh`` then ran each check on its faulty input. Its
first run reported six of the seven as missed with exit 127, because it ran
OpenROAD through ``timeout`` as a shell function; only the scan shift
simulation was caught. After the fix (commit b020e72), its summary, with
lines wrapped and the long ones cut:

.. code-block:: text

    CAUGHT clock_tree_check  SRAM clock pin ahead of the trunk: FAIL clock_tree_check:
           insertion 459.7 ps above 350 ps, skew 365.5 ps above 80 ps
    CAUGHT vt_share          two cells in five in SLVT: FAIL vt_share: SLVT share
           47.19 % above 32 %
    CAUGHT check_floorplan   die a fifth wider: FAIL pins:res_* 67 pins on the east
           edge, wrong
    CAUGHT wire_correlation  extracted resistance doubled: FAIL wire_correlation:
           0.2 % of nets within 10 %, below 95 %
    CAUGHT cts_route_slack   extracted capacitance tripled: FAIL cts_route_slack:
           slack drops by 823.0 ps, more than the 40.0 ps margin
    CAUGHT reset_paths       shift mode with the resets free: reset_paths: FAIL in
           mode shift
    CAUGHT scan_shift_sim    one scan input tied low: FAIL scan_shift_sim: chain 0 is
           broken after u_cfg.g_rule[10].low_word[20]
    7 caught, 0 missed

The clock fault also fails on insertion, which the unfaulted layout fails
too; the script accepts it only on the skew failure, which only the fault
causes. The floorplan check's grid tests failed on the placed database of
run R06 (grid:VDD), as that run's record gives.

The hand-off steps of ``make handoff`` (flow/handoff.tcl, one session a
corner) ran once on this layout and wrote rex_engine.lef and the slow and
fast Liberty views; they were not checked further.

6. Open
=======

- DRC at the supply via stacks (section 4); the grid script is the place
  to change, and any change reruns the flow from the floorplan.
- core_clk insertion 3.8 ps over 350 ps on the gated rule-table branches.
  The tree was balanced on placement parasitics, on which it read 321.6 ps.
- The wire-delay correlation: the flow's layer RC is not fitted to the
  extraction rules.
- The CTS-to-route drop of 51.0 ps exceeds the 40 ps margin at CTS.
- The ECO buffers the scan outputs; the scan stitch, which joins the chains
  to them after the flow has buffered the ports, should do so itself.

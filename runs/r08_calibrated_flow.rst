.. ==========================================================================
.. r08_calibrated_flow.rst
.. New supply grid and wire estimates calibrated to extraction
.. ==========================================================================

============================================
R08 New grid and calibrated wire estimates
============================================

1. Run
======

``make signoff`` in a fresh clone at commit 8fcb6a0, with an empty build
folder and an empty HOME, eight threads. Against run R07 it carries the M7
landing straps of the power grid (5a369ea), the wire estimates calibrated to
R07's extraction and the branch balance that takes back a late delay cell
(b531245), the output port buffers in the scan stitch, and the flow split
into an ASAP7 baseline and the block's own files (8fcb6a0).

That sign-off ended SIGNOFF FAIL on clock slew alone (section 5). The fix
went into the ECO (e5844ea), which was pulled into the clone with the later
commits, and ``make signoff`` was run again there. It reran only the ECO
(its stamp named flow/eco.tcl as changed) and then sign-off and the own
checks. From 8fcb6a0 to the commit of that second run, no input of any
stage before the ECO changed, so a fresh clone of that commit builds the
same databases up to the routed layout.

Stage times, from the flow's logs:

========================= =========
Stage                     Minutes
========================= =========
Synthesis                 3
Floorplan                 2
Placement                 10
Clock tree                8
Global route and repair   7
Detailed route            44
Fill, final report, GDS   7
ECO, its report and GDS   29
Sign-off run              24
========================= =========

2. Power grid
=============

R07's DRC found M6.W.2 at 153 VDD crossings and V7.M7.EN.1 at 28 VSS
crossings, all in the pads of the stacks from the M5 straps to the M8 mesh,
which took the 1.6 um height of the M8 strap on M6 and M7. The mesh now
lands on 0.544 um M7 straps, a pair every 10.8 um, so each connection above
M5 joins two straps. Before this run the change was tried on a floorplan of
its own: sign-off's DRC on that layout's GDS (79 of 391 windows) found
neither rule, and the static drop at floorplan (make grid-ir) fell.

============================================ ============== ==============
Figure                                       R07            R08
============================================ ============== ==============
Drop at floorplan, VDD / VSS (make grid-ir)  0.69 / 0.75 %  0.51 / 0.60 %
Drop in the ORFS final report, VDD           2.14 %         1.57 %
Sign-off static drop, worse rail             0.96 %         0.96 %
M7 tracks for the global router              790,753        702,628
Sign-off DRC, judged rules                   181 markers    none
============================================ ============== ==============

Sign-off's drop stays at 6.7 mV, so its worst point lies below M7. Its DRC
judged 79 of the 391 windows; a second draw is in section 5.

3. Wire estimates and timing through the stages
===============================================

On R07's routed database the global-route estimate of long nets read 0.90
of the extracted wire delay at the median, and the placement estimate 0.62
of the extracted net resistance (0.49 on clock nets), since it sees no vias
or detours. Wire and via R of the global-route estimate now carry 1.11, and
the placement estimate's signal R and C 1.62 and 1.07, its clock R 2.04. The
correlation record gives the fits that were tried.

============================================ ============== ==============
Figure                                       R07            R08
============================================ ============== ==============
Setup WNS at SS after placement              +74.3 ps       +62.8 ps
Setup WNS at SS after the tree               +45.1 ps       +65.3 ps
Hold buffers at the tree                     2,138          2,783
Delay cells in the branches                  138            104
Setup WNS at SS after global route           +24.1 ps       +50.8 ps
Setup WNS at SS, extracted, before the ECO   +36.4 ps       +41.1 ps
Hold WNS at FF, extracted, before the ECO    -5.7 ps        +4.4 ps
Worst CTS-to-route drop, 500 endpoints       51.0 ps        31.6 ps
core_clk insertion, extracted                353.8 ps       333.3 ps
============================================ ============== ==============

Global route had no overflow (M2 40.0 %, M3 33.7 %, M4 29.5 %, M5 12.4 %,
M6 14.7 %, M7 1.4 % of their resources) and 737,391 um of wire. Detailed
route ended clean after eight iterations (30,422, 4,803, 3,856, 98, 12, 14,
11, 0).

The calibrated estimate is pessimistic on the clock tree, since it gives
the trunk the leaf nets' resistance: after the tree it read 367.5 ps at the
latest core_clk sink, against 333.3 ps extracted. Run R09 tried a longer
trunk segment and builder-sized clusters on the strength of that estimate,
and came out 7.1 ps later (runs/r09_trunk_trial.rst).

4. ECO
======

The scan stitch now buffers the output ports, so the ECO found none to
mend. The second ECO split two clock leaf nets (section 5), inserted 20 hold
buffers and rerouted the 43 nets they touch; its detailed route ended clean
after four iterations (162, 8, 4, 0). From its log:

.. code-block:: text

    0 output ports buffered: .
    Clock leaf of clkbuf_leaf_34_clk_tap_west_registers_net13166/Y split,
        15 sinks on a copy of its driver.
    Clock leaf of clkbuf_leaf_38_clk_tap_west_registers_net13166/Y split,
        15 sinks on a copy of its driver.
    Inserted 20 hold buffers.
    43 nets rerouted.
    slow   setup WNS     41.1 ps  TNS        0.0 ps
    slow   hold  WNS     23.4 ps  TNS        0.0 ps
    fast   setup WNS    266.4 ps  TNS        0.0 ps
    fast   hold  WNS      5.2 ps  TNS        0.0 ps

5. Sign-off
===========

The first sign-off, inside the first ``make signoff``, ended:

.. code-block:: text

    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 70.382 ps (at most 60),
              u_ahb_slave.response_rdata[8]$_DFFE_PP_/CLK; 11 of 12073 pins over
    SIGNOFF FAIL rex_engine (not signed off): 26 passed; failed: clocks

At SS, 30 clock pins of one 30-sink leaf net of the west register tap
(clkbuf_leaf_34) and 8 of another (clkbuf_leaf_38) stood over 55 ps, up to
74.8 ps, at the far end of the cluster, where the wire alone added up to
18 ps. The ECO now gives the farther half of such a leaf's sinks a copy of
its driver, placed among them and fed from the driver's own input, so they
keep their depth in the tree. After it the worst clock pin stood at 49.5 ps
at SS, and the second sign-off ended:

.. code-block:: text

    PASS  placement, size, structure, grid, design, crossings, equiv, lvs,
          parasitics, electrical, slack, corners, bench, exceptions,
          constrained, clocks, sdc, macros, coverage, gatesim, routing,
          power, ir, drc, rtl, mutants, goals (27 in all)
    N/A   lock (no locked copy beside the clone), frozen, antenna (the kit
          has no antenna rules), rebuilt, levels, faults, record
    SIGNOFF PASS rex_engine: 27 passed

The figures of the second sign-off are in runs/signoff.csv. Its worst paths:

============================= ================================================
Check                         Worst path and slack
============================= ================================================
Setup, func, SS, core_clk     res_ready to u_result.res_data[36], +53.4 ps
Hold, func, FF, core_clk      u_result.queue_read[0] to
                              g_capture[1].u_capture.busy, +5.8 ps
Setup, func, SS, hclk         +747.2 ps
Hold, func, FF, hclk          +12.7 ps
Setup, shift, SS              reset paths under set_max_delay, +937.7 ps;
                              core_clk +5,720.6 ps
============================= ================================================

Clock slew at TT is at most 45.8 ps, the mean core_clk arrival at SS
284.8 ps with 50.8 ps of skew by sign-off's count, and port skew 23.7 ps.
Static drop is 0.96 % (6.7 mV), power on the workload 62.90 mW at TT
(50.23 mW in the SRAMs), DRC 0 judged markers with 52,171 markers in the 17
rules that stock blocks break too, LVS clean, 71,871 placed cells at
54.5 % utilization, mutants 28 of 30 and 18 of 20 in control (93.3 % and
90.0 %), and coverage 100 % of lines and branches.

A second draw of 79 windows (``signoff run signoff/rex_engine.toml --only drc
--seed 2``) passed as well, with 50,591 markers in the stock classes. The
two draws together cover at most 158 of the 391 windows; the others were not
checked.

``signoff run signoff/rex_engine.toml --release`` on the same layout, with
its own output folder, ended ``SIGNOFF PASS rex_engine: 28 passed``, its
record check holding the 22 recorded figures of runs/signoff.csv (the other
six checks not applicable, as above).

6. Own checks
=============

scripts/signoff.sh ran the own checks on the ECO's layout after the second
sign-off. Its tally read 7 passed and 2 failed, because it compared the
verdict line with "SIGNOFF PASS" exactly and so counted the pass as a
failure (fixed in c78613b); the checks themselves gave the results below.

=================== ================================ =================================
Check               Limit                            R08
=================== ================================ =================================
clock_tree_check    insertion 350 ps, skew 80 ps     333.3 ps, 55.9 ps: pass
vt_share            SLVT at most 32 %                11.78 %: pass
wire_correlation    95 % of nets within 10 %         43.4 % of 2,933: fail
cts_route_slack     drop within the 40 ps margin     33.3 ps: pass
floorplan_check     outline, pins, macros, grid,     67 of 67 tests: pass
                    layers, scan
reset_paths         no reset-to-output path          none in func, none in shift: pass
scan_shift_sim      every chain shifts in exactly    8 chains, 12,073 of 12,073 scan
                    its length                       flops: pass
=================== ================================ =================================

``make own-checks-bad`` on the same layout caught all 8 faulty inputs:

.. code-block:: text

    CAUGHT clock_tree_check  SRAM clock pin ahead of the trunk: insertion
                             439.2 ps above 350 ps, skew 345.0 ps above 80 ps
    CAUGHT vt_share          two cells in five in SLVT: 47.07 % above 32 %
    CAUGHT check_floorplan   die a fifth wider: pins:res_* off the east edge
    CAUGHT wire_correlation  extracted resistance doubled: 0.5 % within 10 %
    CAUGHT grid_ir           ten times the logic power: worst drop 5.21 %
    CAUGHT cts_route_slack   extracted capacitance tripled: drop 762.8 ps
    CAUGHT reset_paths       shift mode with the resets free: FAIL in shift
    CAUGHT scan_shift_sim    one scan input tied low: chain 0 broken
    8 caught, 0 missed

7. Open
=======

The wire-delay correlation misses its target at 43.4 %, after three fits
on R07's database; it stands in signoff/pending with its cause (correlation
record). DRC was judged on two draws of 79 windows each, not on the whole
die. Power and IR drop rest on the SRAMs' stated powers and typical-only
views, so they are estimates.

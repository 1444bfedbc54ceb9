.. ==========================================================================
.. r06_first_route.rst
.. First routed layout
.. ==========================================================================

=========================
R06 First routed layout
=========================

1. Run
======

``make place`` from an empty build folder (eight threads) and then ``make
route`` at commit e32d2d6 (seven threads from the clock tree on; nothing that
placement reads changed in between), followed by the final stage and the ECO
stage. The RTL is that of commit 5842e2a. The run routed with no
violation, but its final report stopped on PSM-0069: VDD's rails and straps
were not joined to its M9 pins (section 6). The own layout checks ran on its
routed database. Run R07 repeats the whole flow with the grid fixed.

Two earlier attempts on the same placement did not reach GDS, and their
fixes are in this run:

- With the tree builder's default non-default rule (double spacing on each
  gated root net), global routing overflowed the south-west of the core, where
  the rule table's 128 gated roots meet. The tree is now built with
  ``-apply_ndr none`` (flow/cts.mk); global routing then converged in 35 s
  with no overflow.
- With double width and double spacing on the trunk (flow/cts_trunk.tcl), the
  detailed router left 27 markers of the rectangles-only rule on M5, all on
  the trunk nets at their bends, and did not clear them in 28 iterations. The
  run was stopped; the trunk rule is now double spacing only.

2. Placement
============

Placement is that of the chain order that keeps each clock gate's flops
together (flow/scan_stitch.tcl). ``make check`` on 3_place.odb:

================================= ======================================
Item                              Result
================================= ======================================
Synthesized cells                 69,223, 17,988 um2
Placed cells                      66,468, SLVT 10.5 %
Setup worst slack, SS, func       +74.3 ps, TNS 0, ideal clocks
Scan chains                       1,711 x 6 and 1,710 on core_clk,
                                  97 on hclk
Floorplan and scan check          65 passed, 0 failed
Runtime                           synthesis 2 min, floorplan 1 min,
                                  placement 9 min
================================= ======================================

Bank nets after global placement (R13), from ``make bank-paths`` at SS with
ideal clocks:

.. code-block:: text

    bank addr_in nets   64  half-perimeter um: mean 80.5  median 91.9  max 120.7
    bank rd_out  nets  512  half-perimeter um: mean 36.9  median 36.3  max 94.8

    Endpoint                                            Actual   Slack
    u_cfg.rsp_rdata[31]/D (from u_bank7 rd_out[63])     924.73  266.50 (MET)
    g_lane[0].u_lane.g_context[1].start_offset[1]/D     915.12  277.07 (MET)
    u_bank1.u_macro/addr_in[1]                          858.45  306.55 (MET)
    u_bank3.u_macro/addr_in[6]                          858.23  306.77 (MET)

3. Clock tree
=============

The stage's own report (reports/4_cts_repair.rpt), at SS and FF with
placement parasitics:

.. code-block:: text

    Before repair
      slow   setup WNS     32.6 ps  TNS        0.0 ps
      slow   hold  WNS    -36.4 ps  TNS     -122.3 ps
      fast   setup WNS    287.2 ps  TNS        0.0 ps
      fast   hold  WNS    -26.6 ps  TNS    -3222.4 ps
    After repair and legalisation
      slow   setup WNS     45.1 ps  TNS        0.0 ps
      slow   hold  WNS     24.6 ps  TNS        0.0 ps
      fast   setup WNS    287.2 ps  TNS        0.0 ps
      fast   hold  WNS     13.2 ps  TNS        0.0 ps

    Delay cells in branches         138
    Hold buffers                   2138

With the chain order by clock gate, hold repair inserted 2,138 buffers,
against 9,610 on the placement of run R05. scripts/clock_tree_check.tcl and
scripts/vt_share.tcl on 4_cts.odb, at SS with placement parasitics:

.. code-block:: text

    clock core_clk, 11989 sinks (13 macros), latest rising arrival, placement estimate
    FIGURE core_clk_insertion_ps 321.6
    FIGURE core_clk_skew_ps 30.7
    PASS clock_tree_check: insertion at most 350 ps, skew at most 80 ps
    FIGURE slvt_share_pct 12.00
    PASS vt_share: SLVT share at most 32 %

4. Global route
===============

Global routing converged with no overflow (reports/congestion.rpt is empty
of markers) in 30 s; the repair that follows it inserted 4 buffers for slew
and 38 hold buffers. The flow's report (reports/5_global_route_timing.rpt),
with the stage's margins of 20 ps setup and 10 ps hold:

.. code-block:: text

    Layer    Resource    Demand   Usage
    M2         656948    262037   39.89%
    M3         973181    330538   33.96%
    M4         746443    221854   29.72%
    M5         817063    101985   12.48%
    M6         685584     98972   14.44%
    M7         791699     10380    1.31%
    Total wirelength: 737175 um, routed nets: 70938

    slow   setup WNS     23.7 ps  TNS        0.0 ps
    slow   hold  WNS     24.3 ps  TNS        0.0 ps
    fast   setup WNS    283.0 ps  TNS        0.0 ps
    fast   hold  WNS     10.0 ps  TNS        0.0 ps

5. Detailed route
=================

Detailed routing took 45 minutes and ended with no violation after eight
iterations (30,700, 4,728, 3,487, 95, 15, 10, 10, 0), 601,713 um of wire and
892,726 vias. check_antennas found no violation after global and after
detailed routing.

6. Final stage
==============

The final report stopped on PSM-0069, "Check connectivity failed on VDD".
The supply nets' via counts on 2_floorplan.odb show the cause:

.. code-block:: text

    net  M5-M6  M6-M7  M7-M8  M8-M9   M6 shapes
    VDD   1271      0      0     80          31
    VSS   1271    328    328     88         359

VDD had no via stack from its M5 straps to its M8 mesh. Its M8 straps lay
at 5.48 to 7.08 um in each 21.6 um period and crossed the M6 VSS straps at
6.85 to 7.14 um, so pdngen left out every VDD stack with a warning only. VSS
was joined. The M8 straps now stand one M6 pitch apart (spacing 3.8 um), and
scripts/check_floorplan.tcl runs check_power_grid on both nets: on this run's
placed database it fails VDD and passes VSS.

7. Own checks on the routed database
====================================

The final stage wrote 6_final.odb, its SPEF (OpenRCX) and netlist before the
report stopped. The own checks ran on them, at SS in func:

================== =========================================== ========
Check              Figure                                      Result
================== =========================================== ========
clock_tree_check   core_clk insertion 359.2 ps, skew 66.4 ps   FAIL
                   (limits 350 and 80)
cts_route_slack    worst drop 47.9 ps over the 500 worst       FAIL
                   endpoints at CTS, margin 40 ps
wire_correlation   36.9 % of 2,854 nets over 50 um within 10 %  FAIL
                   (target 95 %)
scan_shift_sim     8 chains, longest 1,711 flops, every chain   PASS
                   shifts its pattern in exactly its length
================== =========================================== ========

The latest clock sinks are the rule table's gated flops
(``u_cfg.g_rule[42].high_word[*]``, 359 ps), the earliest the configuration
unit's ungated flops (293 ps). With placement parasitics the same tree read
321.6 ps and 30.7 ps (section 3), so the extracted clock nets are slower than
the flow's clock wire estimate, and most on the gated branches.

The largest CTS-to-route drops are on the dispatch slot registers
(``u_dispatch.slot_copies[*]``, ``slot_tags[*]``), from about 115 ps of slack
at CTS to about 68 ps after routing. Their paths keep over 60 ps of slack.

The wire correlation compares the flow's global-route estimate, with the
layer RC of build/setup/layer_rc.tcl, against the extracted delay from each
net's driver to its worst load. On 19 of the 20 worst nets the estimate is
the higher, by 59 to 183 %; the script does not print the sign of the error
over all nets, so whether the layer RC is pessimistic throughout was not
measured.

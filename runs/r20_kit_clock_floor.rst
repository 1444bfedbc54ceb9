.. ==========================================================================
.. r20_kit_clock_floor.rst
.. Layout trial with the kit's clock-wire resistance
.. ==========================================================================

==========================================
R20 Kit floor of the clock-wire estimate
==========================================

1. Run
======

``make eco`` in a fresh clone of commit 65cef04, with an empty build folder
and an empty HOME, at eight threads. The sources hold ECO 1's and ECO 3's
patches and the core reset handshake of the AHB slave, and flow/setup.tcl
floors every set_wire_rc value at the kit's, the clock wires' resistance
included: 5.140e-2 kohm/um in both directions against the calibrated
2.423e-2 and 3.246e-2 (H, V). The run was stopped in the timing ECO, once
the extraction of the routed database had shown the clock tree below.

2. Through the stages
=====================

==================================================== ==================
Figure                                               R20
==================================================== ==================
Setup WNS at SS after placement                      +102.8 ps
Branch balance target, placement estimate            421.4 ps
Delay cells in the branches                          379
Hold buffers at the tree                             3,985
Setup WNS at SS after the tree                       +40.4 ps
Hold WNS at SS / FF after the tree                   +15.2 / +5.6 ps
Setup WNS at SS after global route                   +53.6 ps
Hold WNS at SS / FF after global route               +20.0 / +10.0 ps
Global route overflow, wire                          0, 738,212 um
Detailed route, violations per iteration             22,546, 2,949,
                                                     2,047, 48, 3, 3, 0
Setup WNS at SS, extracted, before the ECO           +67.5 ps
Hold WNS at SS / FF, extracted, before the ECO       +6.6 / +0.6 ps
core_clk insertion / skew at SS, extracted           390.7 / 94.9 ps
==================================================== ==================

scripts/clock_tree_check.tcl on the base variant's final database and SPEF:

.. code-block:: text

   FIGURE core_clk_insertion_ps 390.7
   FIGURE core_clk_skew_ps 94.9
   FAIL clock_tree_check: insertion 390.7 ps above 350 ps, skew 94.9 ps above 80 ps

3. Cause
========

The branch balance measures every branch on the placement estimate, which
now reads clock wires at about twice the extracted delay. It set its target
at 421.4 ps and gave the east tap's register tree, 6,077 sinks, five delay
cells in series at its entry, because the wire-heavy branches read late.
Counted along each sink's clock path on the extraction:

==================== ======== =================== ============
Delay cells on path  Sinks    Arrival at SS       Mean
==================== ======== =================== ============
0                    5,949    295.8 to 369.2 ps   315.6 ps
1                    5        312.4 to 327.2 ps   317.5 ps
5                    6,077    311.7 to 390.7 ps   359.8 ps
==================== ======== =================== ============

Of the 5,389 sinks over 350 ps, 5,133 sit behind the five cells. The other
256 have none: the gated clock of the backtracking unit's cache reaches
369.2 ps through its gate and two BUFx16f levels, which the tree builder
placed for the slower wire. The balance's own estimate is therefore the
wrong measure for it, and the builder's clustering is set for the
calibrated wire. Neither was changed in this session.

4. Outcome
==========

flow/setup.tcl keeps the calibrated clock resistance (commit 3c14021), and
the miss of the kit floor is listed in the README and in the flow document,
section 4. The same run found that the scan stitch paired held AHB data of
hclk with the core_clk flops that take it, once hresetn became a
synchronous input, so that chain 7 held 118 flops on two clocks (commit
33ec01f). The timing ECO, the sign-off and the own checks were not run.

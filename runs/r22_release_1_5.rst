.. ==========================================================================
.. r22_release_1_5.rst
.. Release runs of release 1.5
.. ==========================================================================

===============================
R21 to R23 Release 1.5
===============================

1. Runs
=======

R21 ran ``make eco`` in a fresh clone of commit 33ec01f, with an empty build
folder and an empty HOME, at eight threads, and ``make signoff`` after a pull
to 2804bcc. Its timing ECO left the 99-load net11632 at 331.5 ps of slew at
SS and 348.5 ps at FF, and its sign-off ended SIGNOFF FAIL on the electrical
check alone (27 passed).

R22 ran the timing ECO again in a clone at commit 3d0085d, on a copy of
R21's build folder: the content stamps found every stage up to the final
report unchanged and reran the ECO alone. The ECO judged data slews at
288 ps and split net11632 over five parallel copies of its driver (flow
document, section 3). After a pull to 1b5446d, ``make signoff`` ended as
below. ``make handoff`` in a third clone on a copy of R22's build read back
8 of 8 views.

2. Through the stages (R21's base, R22's ECO)
=============================================

==================================================== ==================
Figure                                               Value
==================================================== ==================
Setup WNS at SS after placement                      +104.3 ps
Balance target, delay cells, hold buffers at CTS     347.4 ps, 124, 3,059
Setup / hold WNS at SS, hold at FF, after the tree   +65.4 / +21.7, +12.2 ps
Setup / hold WNS at SS, hold at FF, global route     +74.5 / +22.3, +10.1 ps
Detailed route, violations per iteration             21,819, 2,812, 1,833,
                                                     26, 3, 3, 0
Extracted before the ECO, setup SS / hold FF         +79.4 / +0.5 ps
After R22's ECO, setup SS / FF, hold SS / FF         +77.8 / +322.3,
                                                     +13.0 / +6.0 ps
Scan chains                                          1,716 to 1,717, hclk 96
==================================================== ==================

3. Sign-off
===========

.. code-block:: text

   SIGNOFF PASS rex_engine: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Sign-off's record (runs/signoff.csv): setup slack 80.9 ps, hold slack
6.0 ps, 68,889 cells, 588,590 um of wire, 63.03 mW. Report lines are in
runs/r22/signoff_excerpt.txt and the own checks in
runs/r22/own_checks_summary.txt: 11 of 12 pass, wire_correlation fails at
46.2 % of 2,886 nets.

4. Rebuild from an empty build (R23)
====================================

R23 ran on a replaced machine, in a fresh clone of 71d76df with an empty
build folder and an empty HOME, at eight threads: ``make eco`` (2 h 42
min), then ``make signoff`` (1 h 2 min) and ``make handoff`` (23 min). The
stages gave R21's figures of section 2, the timing ECO gave R22's, and it
put net11632's 99 loads on five parallel copies of its driver (50, 25, 12, 6
and 6 loads), as R22's did. Sign-off ended as R22's, SIGNOFF PASS
rex_engine with 28 checks, and rewrote runs/signoff.csv with no change to
any figure; the own checks gave 11 of 12 with R22's figures and
wire_correlation at 46.2 % of 2,886 nets. The routed layout has 588,589 um
of wire and 848,298 vias by the router's count. ``make handoff`` read back
8 of 8 views. Its reports gave the integration notes' outline, pin, clock,
port, chain and power figures: the die is 220.428 x 169.560 um, the clock
arrival at SS is 236.1 to 328.7 ps over 12,031 core_clk sinks, and
job_ready's clock-to-output at SS is 605.7 to 624.1 ps. ``make images``
drew runs/layout.png from R23's layout.

5. Not run
==========

``make own-checks-bad`` on release 1.5's layout, and ``make
handoff-compare`` against release 1.4's LEF, which is not on this machine.

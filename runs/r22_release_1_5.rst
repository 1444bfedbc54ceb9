.. ==========================================================================
.. r22_release_1_5.rst
.. Release run of release 1.5
.. ==========================================================================

==========================
R21 and R22 Release 1.5
==========================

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

4. Not run
==========

``make own-checks-bad`` on R22's layout, the refresh of the integration
notes' port, clock and power tables (they still give release 1.4's
figures), and ``make handoff-compare`` against release 1.4's LEF, which is
not on this machine. The release run is not one clean ``make signoff`` from
an empty build, since R22 reran the ECO on a copy of R21's build.

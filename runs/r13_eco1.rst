.. ==========================================================================
.. r13_eco1.rst
.. Functional ECO 1 on the released layout
.. ==========================================================================

==========================
R13 Functional ECO 1
==========================

1. Run
======

``make eco1`` and ``signoff run signoff/rex_engine_eco1.toml --record`` at
commit 4e8a216, on a build whose released layout equals release 1.1's (the
build folder of run R12, with the same content stamps), at eight threads for
the ECO and six for sign-off. The ECO adds ERR_COUNT (ECO 1's notes,
eco/eco1/notes.rst) with a gate patch of 223 cells, 34 of them scan flops.

============================== ======================================
Step                           Time
============================== ======================================
Patched copy and its synthesis 1.5 min
ECO script to the routed odb   18.5 min, 10.6 of them detailed route
Final report and GDS           4 min
Sign-off run                   20 min
============================== ======================================

2. Patch
========

The patched sources' synthesis has 68,931 cells by sign-off's count (the
released synthesis 69,210). scripts/eco_cones.py finds 29,213 of its 56,654
gates without a structural twin in the released netlist, and 4,025 cells in
the cones of the 67 changed and new registers cut at the twins, which is why
the layout takes the gate patch instead (notes, section 3).

========================================= ========
Figure                                    ECO 1
========================================= ========
Gate patch at synthesis                   223 cells (34 flops, 189 gates)
Pins of the patch on released nets        59
Repair on the new nets                    2 hold buffers
Cells added (sign-off's frozen check)     225
Cells removed, moved, resized             0, 0, 0
Fill cells under new cells                259 removed, 395 new in their
                                          free sites
Nets touched by the patch                 325
Nets rerouted (sign-off's frozen check)   391
Released nets routed again for access     0
========================================= ========

The detailed route of the touched nets ended clean after five iterations
(1,019, 154, 120, 21, 0 violations), with no DRT-1231 and no antenna round.

3. Place on the floorplan
=========================

218 of the 225 new cells stand beside rex_cfg, around (49, 61) um, where the
counter sits by job_count and error_sent by record_sent. The other seven,
record_error and its status decode, stand by res_data[63] on the east edge,
and the flag's net crosses the die to error_sent. The picture
(runs/eco1_region.png, from ``make eco1-images``) shows the region from
(22, 38) to (82, 84) um with the new cells in black. It is drawn from run
R14's layout, whose new cells were placed by the same steps (R13 had two
hold buffers more), and the README picture marks them on the whole die.

.. image:: eco1_region.png

The 34 new flops hang on 19 ungated leaves of the register tree, 33 of the
west tap and one of the east tap (15 leaves take two new sinks, four take
one). The counter and error_sent are spliced into chain 2 in front of
job_count[0] (1,744 flops), record_error into chain 6 in front of
res_data[63] (1,712 flops).

4. Timing before and after
==========================

The released layout's figures are sign-off's of run R12. The new logic's
worst paths come from the extracted layout with OpenSTA, one corner a
session.

============================================ ============== ==============
Figure                                       Released (R12) ECO 1 (R13)
============================================ ============== ==============
Setup WNS, func, SS                          +76.6 ps       +76.7 ps
Hold WNS, func, FF                           +7.2 ps        +5.0 ps
Flow's final report, setup SS / hold FF      +66.4 / +7.2   +64.7 / +5.0
core_clk insertion / skew (clock_tree_check) 336.0 / 56.2   336.1 / 56.3
Wire                                         599,413 um     602,434 um
Cell area                                    10,692 um2     10,721 um2
Power, workload at TT                        62.89 mW       62.95 mW
============================================ ============== ==============

============ ===== ================= ================= ==========
Endpoints    Pins  Setup SS          Hold SS           Hold FF
============ ===== ================= ================= ==========
err_count    32    +789.9 ps         +79.9 ps          +32.6 ps
error_sent   1     +111.2 ps         +261.1 ps         +146.0 ps
record_error 1     +753.1 ps         +165.4 ps         +76.8 ps
rsp_rdata    32    +77.8 ps          +103.4 ps         +35.7 ps
rsp_error    1     +551.7 ps         +119.6 ps         +52.6 ps
============ ===== ================= ================= ==========

The flag's crossing to error_sent is the slowest new path at +111.2 ps. The
OR gate in front of rsp_rdata costs its paths up to 58.0 ps against the CTS
database, so scripts/cts_route_slack.tcl now lists the 15 of the 500 worst
endpoints whose path runs through a new cell apart; on the other 485 the
worst drop is 10.6 ps.

5. Sign-off
===========

.. code-block:: text

    PASS  lock, placement, size, structure, grid, design, frozen, equiv,
          lvs, crossings, electrical, parasitics, corners, slack, bench,
          exceptions, constrained, clocks, sdc, macros, routing, coverage,
          power, gatesim, ir, drc, rtl, mutants, goals (29 in all)
    N/A   antenna, rebuilt, levels, faults, record (20 figures written)
    SIGNOFF PASS rex_engine_eco1: 29 passed

equiv proved the layout against the patched sources' synthesis with scan_en
and test_mode at 0. The bench ran its twelve runs, ``+test=err_count`` among
them, on the RTL and gatesim on the ECO's netlist. The mutant run drew no
mutant in the new logic, and its four survivors are those of release 1.1
(design review record, section 4). DRC judged sign-off's 79 windows with no
judged marker.

6. Own checks
=============

================== ==================================== =========================
Check              Limit                                ECO 1
================== ==================================== =========================
clock_tree_check   insertion 350 ps, skew 80 ps         336.1 ps, 56.3 ps: pass
vt_share           SLVT at most 32 %                    pass
wire_correlation   95 % of nets within 10 %             48.5 %: fail
cts_route_slack    drop within the 40 ps margin         10.6 ps on 485: pass
floorplan_check    outline, pins, macros, grid, scan    66 of 67: scan:balance fails
reset_paths        no reset-to-output path              none in func or shift: pass
scan_shift_sim     each chain shifts its length         8 chains: pass
================== ==================================== =========================

scan:balance fails because chain 2 holds 1,744 flops against 1,710 to 1,712
in the others. The chains that lie within 15 um of the counter are 1 to 3,
and a splice into chains 4 to 6 would hang a scan hop of 49 to 131 um on a
released flop's QN net, which the ECO holds. The item stands in
signoff/pending.

7. What failed on the way
=========================

- The first trial stopped at its repair: ``sta::db_inst_to_sta`` does not
  exist, and the script now sets dont-touch on the odb objects.
- The second trial's layout failed sign-off in four checks:

  - placement and LVS: filler_placement filled every gap again over the
    restored fill cells (109,975 overlaps, 66,455 shorts between fill
    cells). The script now fills only the free sites of the fill cells that
    new cells displaced.
  - DRC: 53 judged markers in ACTIVE.S.2A, LIG.LISD.S.9A and VT.AUX.2 at
    the overlapping fill, none after the fix.
  - electrical: error_sent, a flop beside rex_cfg, was spliced with
    record_error into chain 6, so its scan input hung 130 um from its
    predecessor (0.63 ns of slew against 0.32).
  - clocks: error_sent took the leaf of the nearest flop of its own unit,
    which hangs on the east tap: 71.7 ps of clock slew at TT against 60, and
    349.1 ps of insertion. The leaf is now that of the nearest released
    flop of any unit on an ungated core_clk leaf.
- The leaves' slew passed sign-off but came near its limit: two counter
  bits on each of the two slowest leaves of the west tap took their far
  sinks from 42.9 and 47.7 ps to 61.9 ps at SS with the leaves' new route,
  and sign-off read 59.8 ps at TT against its 60 (release 1.1: 43.3 ps).
  Commit 3c08b15 keeps new flops off any leaf over 40 ps at SS; run R14 has
  that fix.
- In the second trial the script file was edited while it ran, and the
  interpreter read a command from the changed file (``invalid command name
  "set_kit_cut_resistancame]]}"``) after the database was written. Its
  final report ran from that database by hand, and the extraction left the
  script for the stock final report. R13's own run, too, had its results
  section edited while it ran (the list of new cells), and ran the new
  text; that text is commit 4e8a216's.

8. Not checked
==============

- Hold in shift mode on the new scan hops was judged by sign-off only, not
  by the ECO's own repair, which times mission mode.
- No mutant fell in the new logic. Five faults planted in scratch copies of
  the patched RTL while the run was written (status 1 counted, counted at
  the first beat, counter not reset, write answered OKAY, STEP_LIMIT not
  counted) were each caught by ``+test=err_count``, and the pre-ECO RTL fails
  it, but none of this is part of sign-off.
- The wrap of ERR_COUNT at 2^32 is not simulated.

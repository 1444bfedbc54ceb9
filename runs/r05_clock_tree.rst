.. ==========================================================================
.. r05_clock_tree.rst
.. Clock tree on the three-lane placement
.. ==========================================================================

=====================
R05 Clock tree
=====================

1. Run
======

``make cts`` at commit ce42eaa ran the clock tree stage on the placement of
run R02 with eight threads. The trunk runs from the south-west core_clk pin
to a west and an east tap, the tree builder works below the taps and the clock
gates, the SRAM clock pins are hung on the register tree afterwards, and the
branches are balanced with delay cells. POST_CTS_TCL then buffers the held
test ports and the scan inputs, reads the SDC again with
``::clock_tree_built`` set, and repairs setup and hold at both corners.

2. Fixes found on the way
=========================

Three faults of the trial of run R04 and of the first attempt on this
placement were found and fixed before the run.

- **Hold repair did nothing.** In R04 the post-tree repair inserted no hold
  buffer. A trial that first buffered scan_en and test_mode (held by case
  analysis in mission mode, so never buffered, with 12,700 loads on scan_en)
  and then ran setup and hold repair in one call inserted 4,715. The
  mechanism inside the repair was not isolated.
- **SRAM clocks behind clock gates.** The first attempt on this placement hung
  u_bank4 and u_tagop_ram on leaf buffers below a rule-table and a capture
  clock gate, so those SRAMs would have been clocked only while the gate was
  open. Only leaves that reach a tap through buffers alone are now taken.
  The same attempt balanced to a target of 443.5 ps and did not converge in
  three rounds, and was stopped.
- **Hold at the scan inputs.** Hold repair skips a net that a port drives.
  The chains are joined to scan_in after the port buffers are placed, so
  scan_in[2] to the first flop of its chain stayed at -44 ps through 3,700
  repair iterations. Each scan input now gets a buffer before repair.

The tree was also changed from LVT to SLVT buffers. On the built tree the
latest register sink was reached at 361.4 ps with LVT and at 313.2 ps with
SLVT, at SS with placement parasitics. The trunk repeaters went from 120 to
60 um apart and the sink clusters from 20 to 30, which took 2 ps off the
latest sink and 141 buffers off the tree.

3. Results
==========

The stage's own report (reports/4_cts_repair.rpt) is below.

.. code-block:: text

    Before repair
      slow   setup WNS     32.8 ps  TNS        0.0 ps
      slow   hold  WNS    -44.5 ps  TNS    -1054.4 ps
      fast   setup WNS    289.0 ps  TNS        0.0 ps
      fast   hold  WNS    -42.1 ps  TNS   -12322.0 ps
    After repair and legalisation
      slow   setup WNS     46.1 ps  TNS        0.0 ps
      slow   hold  WNS     24.2 ps  TNS        0.0 ps
      fast   setup WNS    289.4 ps  TNS        0.0 ps
      fast   hold  WNS     13.5 ps  TNS        0.0 ps

    Delay cells in branches          28
    Hold buffers                   9610

scripts/clock_tree_check.tcl and scripts/vt_share.tcl on 4_cts.odb, at SS
with placement parasitics:

.. code-block:: text

    clock core_clk, 11989 sinks (13 macros), latest rising arrival, placement estimate
    FIGURE core_clk_insertion_ps 321.2
    FIGURE core_clk_skew_ps 39.1
    PASS clock_tree_check: insertion at most 350 ps, skew at most 80 ps
    FIGURE slvt_share_pct 10.85
    PASS vt_share: SLVT share at most 32 %

Most of the 9,610 hold buffers sit on scan paths, from one flop's output to
the next flop's scan input, where neighbours in a chain hang on different
branches and the 5 % derate and the 15 ps hold margin of the stage add up to
about 40 ps. The hold buffers added 3.6 % to the cell area.

4. Global route and the fix that followed
=========================================

Global routing of this database did not converge. After 50 extra
iterations it started a second round with the clock roots' non-default rules
dropped (GRT-0273), and the last congestion report of that round still held
36 gcells over capacity, all in the south-west of the core. The run was
stopped after about 60 minutes. In that corner the rule table's flops sat
with up to 670 hold buffers in a 20 by 20 um bin, where the rest of the core
had under 100.

The hold buffers came from the chain order. The rule table's 128 word groups
each have their own clock gate, and the chains, ordered by place alone,
passed from one group to the next at nearly every flop. scan_stitch.tcl now
keeps the flops of one clock gate together (run R06), which took the hold
buffers after the tree from 9,610 to 2,138.

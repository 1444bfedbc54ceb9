.. ==========================================================================
.. integration.rst
.. Notes for chip integration of rex_engine
.. ==========================================================================

=============================
rex_engine integration notes
=============================

1. Design
=========

rex_engine is delivered as one hardened block with one level, placed and
signed off flat, for sixteen placements on the coprocessor. The hand-off views
are the GDS, the LEF abstract, a Liberty view for each corner, the final
netlist, the SPEF of each corner and the SDC of each mode. ``make handoff``
writes them from the ECO's routed database, in one session a corner for the
Liberty views, so that the fast view carries only fast delays. Its steps ran
once on the layout of run R07 and wrote the LEF and the slow and fast
Liberty views; that layout is not signed off (DRC is open), so no view has
been delivered. Views that rest on the SRAM models are estimates, because
the kit's SRAM Liberty is typical only.

2. Placement in the chip
========================

The block's pins follow the data flow of the coprocessor, as listed below.

================= ======================= =====================================
Interface         Edge                    Neighbour
================= ======================= =====================================
job\_             west                    multi-pattern prefilter (adjacent)
res\_             east                    flow manager (across the coprocessor)
ahb\_             south-west corner       fabric AHB-Lite
core_clk, hclk    south-west corner       end of the coprocessor's clock spine
core_rst_n,       south-west corner       reset controller
hresetn
scan\_, test_mode south                   scan controller
================= ======================= =====================================

Signals use M1 to M7 inside the block. Power and ground enter on M9 straps,
and the chip's M9 and above may cross the block. The block's own grid has M8
and M9 straps, so the chip connects to the M9 pins of VDD and VSS.

3. Clocks
=========

core_clk must reach the pin within the coprocessor's spine balance. Inside
the block the tree from the pin to every sink, SRAM clock pins included, is
held to 350 ps of insertion with at most 80 ps of skew, so that sixteen
engines balance against each other. hclk is asynchronous to core_clk. Both
clocks run at 100 MHz in scan shift.

4. Resets
=========

Each reset pin is synchronized to its clock inside the block, assertion and
release alike. Hold a reset low for at least four cycles of its clock with
the clock running. A core reset alone disables every rule, so software must
enable the rules again before setting CTRL.RUN. An hclk reset alone leaves the
engine scanning.

5. Timing budgets
=================

The block takes the budgets below from the specification. The other side of
each interface must meet the rest of the period, counted from the mean clock
arrival at the block's registers.

============= ============= ======================== ==========================
Interface     Clock         Budget outside the block Neighbour's share
============= ============= ======================== ==========================
job\_         core_clk      500 ps                   prefilter, adjacent
res\_         core_clk      625 ps                   flow manager, across the
                                                     coprocessor
ahb\_         hclk          1,250 ps                 fabric
============= ============= ======================== ==========================

Every output is driven from a register, and no combinational path runs from
an input to an output. res_ready and job_valid reach their registers through
a few gates of the stream control, inside the budgets above.

6. Power
========

The block's static IR drop is held to 2 % per rail with its macros counted at
1.5 mW for each 256x64 or 256x32 macro and 2.5 mW for the 256x128. The drop of
the chip's own grid adds to the block's, so the chip's budget for its grid is
the supply tolerance less the block's measured drop, which the run records
state for each corner.

7. Software sequence
====================

The engine is loaded while it is stopped and idle.

1. Clear CTRL.RUN and wait until STATUS.IDLE is 1.
2. Write the class map, the banks, the tag table and the program. A 64-bit
   word is written low half first, then high half.
3. Write each rule descriptor, low word with the enable bit last.
4. Write STEP_LIMIT and AGE_LIMIT if the defaults do not suit.
5. Set CTRL.RUN.

A table access while the engine runs is answered with ERROR and changes
nothing.

8. Test
=======

Scan flops replace every functional flop after synthesis. Eight chains are
stitched by location: chains 0 to 6 on core_clk and chain 7 on hclk. The
flops behind one clock gate follow each other in their chain, so that
neighbours share their clock path down to the gate. In shift
mode scan_en and test_mode are 1, and test_mode bypasses both reset
synchronizers. The SDFH scan flop has only an inverted output, so each stage
inverts the shifted value. The chain lengths are written by the flow to
``scan_chains.txt`` beside the database.

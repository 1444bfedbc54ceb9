.. ==========================================================================
.. notes.rst
.. Metal-only ECO 2: scan balance and ERR_COUNT's reset
.. ==========================================================================

==============================================
ECO 2: scan chains rebalanced, reset rejoined
==============================================

1. Change
=========

ECO 2 is a metal-only change of ECO 1's final layout. Every cell keeps its
master, place and orientation, fill included, and only wires and vias
change. The function stays ECO 1's. Two regressions of ECO 1 are removed:

- ECO 1 spliced its 33 flops beside rex_cfg into core chain 2 and one into
  chain 6, so the core chains hold 1,711, 1,711, 1,744, 1,710, 1,711, 1,711
  and 1,712 flops, and the floorplan check's bound of 2 apart fails.
- ECO 1's patch forms ERR_COUNT's reset from the QN net of the reset
  synchronizer's second flop (u_core_reset_sync.sync_n). That load takes
  the flop from 2.3 to 4.7 fF and its QN from 39 to 71 ps of slew, so the
  reset term that gates job_ready and res_valid is 23.7 ps later at SS than
  in release 1.1.

The scan order changes, and with it the chain lengths that the tester
shifts. Ports, pins and the clock tree do not change.

2. Reset
========

rex_reset_sync forms the core reset as ``test_mode ? ~core_rst_n : ~sync_n``.
In the released netlist that term is the output of an AOI21 on sync_n's QN
net, which gives the active-low reset, and a tree of buffers carries it to
the reset gates of every core flop. ECO 1's patch forms the same active-low
term again from test_mode, core_rst_n and sync_n's QN with three cells
(eco1__260_, an inverter; eco1__261_, a NAND2; eco1__262_, an OA21) and
drives five loads from it: an AND3 and an OA211 reset gate of err_count and
three buffers in front of the others.

ECO 2 moves those five loads to the buffer tree's net whose sinks are the
reset gates of rex_cfg nearest the patch (net10092, driven by a BUFx5 at
40.2, 65.1 um, 71 sinks between 58 and 65 um in y). The net is reached from
the AOI21 through buffers only, so it carries the same function. The
script finds it by walking
the tree from the AOI21 through buffers, never through an inverter, and
takes the net whose nearest sink is closest to the centre of the five loads
(3.9 um).

The three cells are then without a load. They are kept in place as spare
cells. Each input is disconnected and tied low through the released
TIELOx1 nearest to them (u_cfg.lane_steps_q[2]$_SDFF_PP0__14, at 38.1,
62.6 um, 33 to 50 um away). It is the only released tie cell in the west
half of the core, and the other 18 stand at the stack SRAM and the east edge.
The output nets of the spares keep their driver and lose every load, and
the spares are marked dont_touch.

Nets touched by the reset change:

===================== =========================================================
Net                   Change
===================== =========================================================
eco1__109_            the five loads leave
net10092              the five loads join
eco1__107_            loses eco1__261_/B and eco1__262_/A2 (tied)
eco1__108_            loses eco1__262_/B (tied)
_011654_              sync_n's QN loses eco1__261_/A
test_mode             loses eco1__260_/A
net82                 core_rst_n past its port buffer loses eco1__262_/A1
net13                 the tie cell's output gains six spare inputs
===================== =========================================================

3. Scan chains
==============

3.1 Moves
---------

Each chain runs from scan_in[n] to scan_out[n], and the tester pairs them by
index. Swapping the tails of two chains would swap their scan outputs as
well, so the chains are rebalanced by moving a run of flops instead. A run
A[i..j] of chain A is cut out, chain A is closed over the gap with the hop
A[i-1] to A[j+1], and the run is put into chain B between B[k-1] and B[k].
That takes three reconnections, and each changes one scan hop:

=========================== ===============
Pin reconnected             New driver
=========================== ===============
first pin of hop to A[j+1]  QN of A[i-1]
first pin of hop to A[i]    QN of B[k-1]
first pin of hop to B[k]    QN of A[j]
=========================== ===============

The first pin of a hop is the SI pin of the flop, or the input of the first
hold buffer in front of it, so the hold buffers of a hop move with the flop
that they serve. A hop is moved only if each of its buffers drives the next
one or the SI pin alone. Each move touches three QN nets. The first and last
flop of every chain stay where they are, so no chain's ends, ports or port
buffers change.

The stitch gives each chain a column of the core, chain 0 on the west, so
only neighbouring chains pass close to each other. The six moves therefore
run outwards from chain 2: 2 to 1 and 1 to 0 on the west, and 2 to 3, 3 to
4, 4 to 5 and 5 to 6 on the east. Six moves is the
least that reaches the bound, because each of the six chains other than
chain 2 must gain at least one flop. The lengths are chosen together so that
every core chain ends with 1,715 or 1,716 flops (12,010 in all), within the
floorplan check's bound of 2.

3.2 Choice of the cut points
----------------------------

make eco2-plan chooses the runs and insertion points on ECO 1's layout in
three steps. scripts/eco2_chains.tcl lists every chain with each flop's
place, clock-gate group, the first pin of its hop and ECO 1's timing.
scripts/eco2_plan.py lists the candidates that meet the rules below, and
scripts/eco2_whatif.tcl wires each candidate hop alone on ECO 1's database,
times its hold at both flow corners with ECO 1's parasitics on every other
net, and undoes it. The new branch has no parasitics there, so its wire
counts as zero delay, which can only lower the slack. scripts/eco2_plan.py
then chooses the moves on those figures and writes eco/eco2/plan.txt.

- Every new hop is at most 8 um long (Manhattan, from the driving flop to the
  hop's first pin), so that the added wire on the QN net stays below 2 fF.
- The driving flop has at least 20 ps of setup slack on its QN paths at SS,
  so that the hop's wire and pin cannot make a functional path fail.
- No cut follows a flop of a synchronizer or of a reset synchronizer, so
  that a first stage keeps its own second stage as its only load.
- The hold slack of each new hop before routing is at least 12 ps. No buffer
  is added, so a hop that misses is not used. Estimates from ECO 1's slack
  and the change of QN arrival ran up to 6 ps above the timed figures,
  because they leave out the common clock path that the timer credits.
- Cut points between two clock-gate groups (the first cell that is not a
  buffer on each flop's clock path) are preferred, since the flops behind
  one gate follow each other in the stitched chains. In chains 4 to 6 all
  flops hang on three to five groups, so few such cuts exist.

Among the candidates the most cuts between groups win, then the shortest
longest hop, then the larger least hold slack.

The plan's six moves are listed below. eco/eco2/plan.txt gives their hops,
and the run record of release 1.3 their lengths and hold.

===== ===== ===== ===== ============================================ ============================================
Move  From  To    Flops First flop of the run                        Last flop of the run
===== ===== ===== ===== ============================================ ============================================
1     1     0     4     u_backtrack.g_cache[1].line[84]              u_backtrack.g_cache[1].line[98]
2     2     1     8     u_cfg.err_count[10]                          u_cfg.err_count[19]
3     2     3     20    g_lane[0].u_lane.g_context[0].ahead_word[12] g_lane[0].u_lane.g_context[0].ahead_word[18]
4     3     4     14    u_intake.job_rule[60]                        u_intake.free_list[10]
5     4     5     9     g_capture[1].u_capture.base[2]               g_lane[2].u_lane.g_context[0].state[0]
6     5     6     4     g_capture[1].u_capture.operation_word[6]     g_capture[1].u_capture.operation_word[27]
===== ===== ===== ===== ============================================ ============================================

4. Routing
==========

flow/eco2.tcl runs on ECO 1's final database with its extracted parasitics:

1. Reads the plan and checks each hop: the first pin hangs on its old
   driver's QN net and reaches the receiver's SI through buffers of its
   own.
2. Finds the reset tree's net and the tie cell by query, and stops unless the
   net is the one named in the Makefile (net10092), is driven by a buffer and
   lies on no path to job_ready or res_valid.
3. Counts the touched nets and stops unless the count equals the
   Makefile's (26: 18 for scan and 8 for the reset).
4. Opens an incremental global route, makes the reconnections, and marks
   the three spare cells dont_touch.
5. Times the hold of every new hop as in section 3.2, with all of them wired,
   and stops if one is below 10 ps.
6. Destroys the wires of the touched nets, closes the incremental global
   route and runs detailed routing. Fill cells stay in place, and no cell is
   created, moved, resized or removed.
7. Checks antennas. A violation stops the run, because a repair diode is a
   new cell.
8. Compares every net's wiring in the DEF before and after, and stops if a
   net outside the plan changed, since the router can rip up neighbours.
9. Traces each chain from its scan input and stops unless the order equals
   ECO 1's order with the plan's moves applied, then writes the order file
   and the database, from which the stock final report and GDS steps run.

5. Checks
=========

signoff/rex_engine_eco2.toml proves the layout against ECO 1's patched
sources and freezes ports, pins, pin order, outline, placement, base layers
and the clock tree against ECO 1's final database, with no exception. Its
goals are 0 cells added, removed, resized and moved, and at most 26 nets
rerouted. Sign-off's equivalence holds test_mode at 0, so
scripts/eco2_reset_proof.sh proves with Yosys on ECO 1's netlist that
eco1__109_ and net10092 carry the same function of every port and flop
output, test_mode included.

The own checks of make signoff run on ECO 2's layout, with these added for
the ECO:

=================== =========================================================
Check               Bound
=================== =========================================================
scan:balance        core chains at most 2 flops apart
scan:synchronizers  each first stage's QN reaches its second stage alone
scan_shift_sim      every chain shifts at its length in the order file
scan_hops_ff, _ss   every new hop holds at FF and SS (SI timed with
                    scan_en at 0, see below)
reset_proof         the two reset nets are equal
reset_term          job_ready and res_valid within 2 ps of release 1.1's
                    layout at SS
=================== =========================================================

With the kit's SDFH views the timer checks the SI pin only through its
unconditional arcs, which case analysis leaves on with scan_en at 0 and not
with scan_en at 1. A hop's hold is therefore read with scan_en at 0, where its
path and clocks are those of the shift.

make handoff writes the tester's order file, rex_engine_scan_order.txt, with
each flop's position and whether it holds the complement of the bit shifted
in, and make reset-term compares job_ready's clock-to-output in the SS
Liberty view with release 1.1's 556.6 ps.

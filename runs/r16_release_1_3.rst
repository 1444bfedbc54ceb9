.. ==========================================================================
.. r16_release_1_3.rst
.. Release run of release 1.3
.. ==========================================================================

==========================
R16 Release 1.3
==========================

1. Run
======

One clone of the repository, placed beside the locked limits, with an empty
build folder and an empty HOME, at eight threads. It was made at commit
c57317a, whose base, timing-ECO and ECO 1 stages read the same files as
release 1.3's, and ``make eco && make eco1`` rebuilt release 1.1's and ECO
1's layouts there from nothing (1 h 30 min). ``make eco1`` alone had stopped
at once there, for want of a rule for the timing ECO's database, which
8a7c539 adds. The clone was then brought to commit 67562c0 with ``git
pull``, and ``make signoff`` found every earlier stage's inputs unchanged by
their content stamps, built ECO 2, signed off the three layouts side by side
and ran the own checks on ECO 2's layout. Only the patched copy of the
sources was written again, for the new testbench, and it was not synthesized
again. Stage times, from R16's logs:

============================== =========
Stage                          Minutes
============================== =========
Synthesis                      2
Floorplan                      1
Placement                      5.5
Clock tree                     5.5
Global route and repair        5
Detailed route                 21
Fill, final report, GDS        4.5
Timing ECO, its report and GDS 27.5
ECO 1's synthesis              1.5
ECO 1's script                 13
ECO 1's report and GDS         4
ECO 2's script                 12.5
ECO 2's report and GDS         4
Three sign-off runs, side by   30
side at four threads each
Own checks                     9.5
============================== =========

The DEFs of the three layouts equal those of earlier runs line for line past
their headers: release 1.1's and ECO 1's equal R14's, and ECO 2's equals
R15's, which was routed at four threads instead of eight. ``make
eco2-plan`` at two threads on R14's copy wrote eco/eco2/plan.txt as
committed.

2. ECO 2
========

The ECO rewired the plan's 18 scan hops and ERR_COUNT's 5 reset loads, tied
the 6 inputs of the three spare cells low and routed the 26 touched nets
alone. The route ended clean after three iterations (109, 1 and 0
violations), and no net outside the plan changed.

.. code-block:: text

   [INFO FLW-1001] Plan: 6 scan moves and 18 hops on 18 nets, 5 reset loads
   and 6 spare inputs on 8 nets, 26 nets in all.
   [INFO FLW-1014] PASS def_nets_diff: 26 of 72513 nets changed, all 26
   planned ones allowed
   [INFO FLW-1005] Chain lengths: 1715 1715 1716 1716 1716 1716 1716 97, as
   the plan orders them.

The moves and their hops are listed below, with each hop's length from the
driving flop to its first pin in um, its hold before routing with every hop
wired (FLW-1010) and its hold in ps at FF and SS on the flow's extraction
(scan_hops_ff and scan_hops_ss).

.. code-block:: text

   Move           Hop, driver to receiver                                                                     um  before     FF     SS
   1 (1 to 0, 4)  u_backtrack.g_cache[1].line[70] to u_intake.beat_data[49]                                 6.43    27.8   33.0   95.2
                  u_backtrack.g_cache[1].line[102] to u_backtrack.g_cache[1].line[84]                       5.62    22.8   26.0   66.5
                  u_backtrack.g_cache[1].line[98] to u_backtrack.g_cache[1].line[96]                        4.43    25.0   29.5   71.5
   2 (2 to 1, 8)  u_cfg.err_count[18] to u_cfg.err_count[30]                                                3.13    20.1   23.6   57.2
                  u_cfg.job_count[6] to u_cfg.err_count[10]                                                 2.43    23.6   25.3   57.6
                  u_cfg.err_count[19] to u_cfg.scan_steps[6]                                                3.08    20.2   22.6   54.4
   3 (2 to 3, 20) g_lane[0].u_lane.g_context[0].ahead_word[39] to u_cfg.lane_steps_q[0]                     5.78    23.6   23.6   51.9
                  g_lane[0].u_lane.g_context[0].ahead_word[22] to g_lane[0].u_lane.g_context[0].ahead_word[12]  3.40    19.6   22.3   53.1
                  g_lane[0].u_lane.g_context[0].ahead_word[18] to g_lane[0].u_lane.g_context[1].ahead_word[35]  3.19    22.3   22.4   53.9
   4 (3 to 4, 14) u_intake.beat_pos[6] to u_intake.free_count[4]                                            4.21    26.2   27.5   64.5
                  u_intake.free_list[2] to u_intake.job_rule[60]                                            3.62    32.2   35.7   76.8
                  u_intake.free_list[10] to u_intake.free_list[12]                                          3.51    27.1   27.4   62.6
   5 (4 to 5, 9)  g_capture[1].u_capture.state[8] to g_capture[0].u_capture.state[7]                        1.35    17.1   18.5   46.0
                  g_lane[2].u_lane.g_context[1].state[0] to g_capture[1].u_capture.base[2]                  1.84    14.1   16.0   42.1
                  g_lane[2].u_lane.g_context[0].state[0] to g_lane[2].u_lane.g_context[1].reverse_state[0]  3.56    31.1   33.0   76.0
   6 (5 to 6, 4)  g_capture[1].u_capture.operation_word[28] to u_intake.job_number[183]                     1.57    17.4   20.5   75.7
                  g_capture[1].u_capture.operation_word[21] to g_capture[1].u_capture.operation_word[6]     2.92    16.1   17.9   44.6
                  g_capture[1].u_capture.operation_word[27] to g_capture[0].u_capture.tags[1]               7.94    18.8   24.8   74.6

The before-and-after figures are given below.

==================================== ================= =================
Figure                               ECO 1 (R14)       ECO 2 (R16)
==================================== ================= =================
Core chains 0 to 6, flops            1,711, 1,711,     1,715, 1,715,
                                     1,744, 1,710,     1,716, 1,716,
                                     1,711, 1,711,     1,716, 1,716,
                                     1,712             1,716
Longest chain, shift cycles          1,744             1,716
sync_n's QN load and slew at SS      4.7 fF, 71 ps     2.3 fF, 39 ps
job_ready arrival at SS (reset_term) 624.7 ps (+23.7)  602.9 ps (+1.9)
res_valid arrival at SS (reset_term) 771.3 ps (+20.0)  752.7 ps (+1.4)
job_ready clock-to-output, SS view   579.3 ps          558.4 ps
Hold WNS at FF, sign-off             +4.5 ps           +4.4 ps
Setup WNS at SS, sign-off            +77.3 ps          +77.3 ps
Nets rerouted, sign-off              388 (ECO 1)       26 (plan: 26)
Cells added, removed, resized, moved 223, 0, 0, 0      0, 0, 0, 0
Wire, vias                           602,463 um,       602,400 um,
                                     858,330           858,324
==================================== ================= =================

The reset_term figures are arrivals at the ports with the SDC's loads,
against release 1.1's layout (601.0 and 751.3 ps) timed by the same script.
job_ready comes back to within 1.9 ps of release 1.1, close to the 2 ps
bound. The worst paths of both layouts, timed by the same session set-up,
show where the 1.9 ps lie. The reset term itself equals release 1.1's:
sync_n's QN carries 2.3 fF at 39.4 ps of slew, and the AOI21 and its buffer
give the same delays. The clock reaches the synchronizer's flop 1.5 ps later
(318.5 to 320.0 ps), because ECO 1's new flops load the core_clk tree, which
ECO 2 keeps as it is. The next buffer's net reads 15.1 fF instead of 15.0,
which adds 0.4 ps.

.. code-block:: text

   release 1.1  318.5 ^ sync_n/CLK  392.9 v sync_n/QN (2.3 fF)  421.3 ^ _076490_/Y
                490.5 ^ place10096/Y (15.0 fF)  558.7 ^ _124683_/Y  601.0 ^ job_ready
   ECO 2        320.0 ^ sync_n/CLK  394.3 v sync_n/QN (2.3 fF)  422.7 ^ _076490_/Y
                492.0 ^ place10096/Y (15.1 fF)  560.6 ^ _124683_/Y  602.9 ^ job_ready

3. Sign-off
===========

.. code-block:: text

   rex_engine:      SIGNOFF PASS rex_engine: 28 passed
   rex_engine_eco1: SIGNOFF PASS rex_engine_eco1: 29 passed
   rex_engine_eco2: SIGNOFF PASS rex_engine_eco2: 29 passed
                    (frozen, equiv and goals among them; record N/A,
                    20 figures written to runs/signoff.csv)

For rex_engine_eco2, frozen found 0 changes of ports, pins, pin order,
outline, placement, base layers and clock tree against ECO 1's database, and
the goals read cells added, removed, resized and moved 0 and nets rerouted 26
(at most 26). equiv proved the layout equal to ECO 1's patched sources'
synthesis, 12,107 of 12,107 registers, with scan_en and test_mode at 0. The
worst hold at FF, +4.4 ps, is the scan hop ``u_cfg.err_count[31]`` to
``err_count[4]`` that ECO 1 made, in both modes. The figures of
rex_engine and rex_engine_eco1 equal R14's. The worst hold path in shift at FF,
from sign-off's report:

.. code-block:: text

   Startpoint: u_cfg.err_count[31]$_SDFFE_PP0P_ (clocked by core_clk)
   Endpoint: u_cfg.err_count[4]$_SDFFE_PP0P_ (clocked by core_clk)
     0.1778 ^ u_cfg.err_count[31]$_SDFFE_PP0P_/CLK
     0.2142 v u_cfg.err_count[31]$_SDFFE_PP0P_/QN
     0.2143 v u_cfg.err_count[4]$_SDFFE_PP0P_/SI    data arrival time
     0.2120 ^ u_cfg.err_count[4]$_SDFFE_PP0P_/CLK
    -0.0167   clock reconvergence pessimism
     0.2099   data required time
     0.0044   slack (MET)

``signoff run signoff/rex_engine_eco2.toml --release``, in R16's own clone
with its own output folder after R16 had written its figures to
runs/signoff.csv, ended ``SIGNOFF PASS rex_engine_eco2: 30 passed``, the lock
judged and the record check passing 22 of 22 items. It took 19.5 min at six
threads. The clone was brought to 978d266, which changes the own checks'
faulty inputs alone, while it ran. R16's sign-off wrote 20 rows of rex_engine_eco2 to runs/signoff.csv
and left the rows of the other two unchanged.

4. Hand-off
===========

``make handoff`` on R16's layout wrote the views and the scan order file
and read them back: 8 passed, 0 failed, in 10 min. ``make handoff-compare``
against release 1.2's LEF (from R14's layout), and ``make reset-term``:

.. code-block:: text

   PASS handoff_check corner SS func: rex_engine_ss_0p63v_100c.lib with 247
   ports, 237 of them timed, netlist linked, every net annotated, setup
   74.2 ps, hold 21.2 ps
   PASS scan_order: build/handoff/rex_engine_scan_order.txt matches the
   layout's chains
   handoff_check: 8 passed, 0 failed
   PASS lef_pins_compare: 249 pins and the size 221.022 x 169.56 equal
   PASS reset_term_check: job_ready 558.4 ps against 556.6 (+1.8, within
   2.0), res_valid 701.4 ps

In the SS view job_ready's clock-to-output is 557.9 to 558.4 ps (release 1.2:
576.0 to 579.3 ps), res_valid's 687.9 to 701.4 ps, and the core_rst_n setup
figure -218.3 ps (release 1.2: -198.2 ps). The clock figures of the views
equal R14's. doc/integration.rst carries R16's figures.

5. Own checks
=============

=================== ================================ =================================
Check               Limit                            R16, ECO 2's layout
=================== ================================ =================================
clock_tree_check    insertion 350 ps, skew 80 ps     336.1 ps, 56.3 ps: pass
vt_share            SLVT at most 32 %                11.85 %: pass
wire_correlation    95 % of nets within 10 %         48.4 % of 2,925: fail
cts_route_slack     drop within the 40 ps margin     10.6 ps on 485: pass
floorplan_check     outline, pins, macros, grid,     68 of 68: pass (4 of 4 first
                    scan                             stages with the first version
                                                     of scan:synchronizers, 5 of 5
                                                     when rerun with 9e357f6)
reset_paths         no reset-to-output path          none in func or shift: pass
scan_shift_sim      each chain shifts its length     8 chains, 1,716 the longest: pass
scan_hops_ff, _ss   each new hop holds               16.0 ps at FF, 42.1 ps at SS:
                                                     pass
reset_proof         patch's reset net equals         proved: pass
                    net10092
reset_term          job_ready, res_valid within 2 ps +1.9 ps, +1.4 ps: pass
                    of release 1.1
=================== ================================ =================================

make signoff ended with 14 passed and 1 failed, the failure being
wire_correlation, which stands in signoff/pending. The chain balance passes
and has left signoff/pending.

The first ``make own-checks-bad`` stopped at once: the SLVT fault tried to
swap the master of a dont_touch spare (ODB-0368), and now skips dont_touch
cells (978d266). The second caught 13 of 14 faults and missed one: with a
spare inverter joined to the first stage of the core reset synchronizer,
scan:synchronizers still passed. The test counted only the cells at the ends
of the first stage's QN branches, and the spare inverter, a repeater whose
output drives nothing, was followed and left no end. It had also found only
four first stages, because it looked for a flop of the other clock straight
behind the D pin, and the core reset reaches the hclk domain's synchronizer
through the AOI21 that forms it. The test now follows up to four gates behind
the D pin, skips flops that capture from their own clock too, and counts a
repeater that drives nothing as a branch end (9e357f6). On R16's layout it
then found 5 of 5 first stages feeding their second stage alone, and on the
faulty copy 4 of 5, naming ``u_core_reset_sync.meta_n``. The third
``make own-checks-bad`` stopped at once, because a ``make eco2-images``
started beside it in the same clone raced on the set-up stage's stamp (no
stage was rebuilt). The fourth, with the corrected test, caught 14 of 14 in
12 min.

.. code-block:: text

   CAUGHT scan_shift_sim    two flops of chain 0 swapped in the order file
   CAUGHT scan_order        order file of the swapped chains
   CAUGHT floorplan_sync    a second load on a synchronizer's first stage:
          FAIL scan:synchronizers 4 of 5 first stages feed only their second
          stage: {u_core_reset_sync.meta_n$_DFF_P_}
   CAUGHT reset_term        ECO 1's layout, whose patch loads the
          synchronizer's flop: job_ready 624.7 ps (+23.7), res_valid 771.3 ps
          (+20.0)
   CAUGHT reset_proof       the patch's inverted test_mode against the reset
          tree
   CAUGHT scan_hops         a plan cut short: 11 hops in the plan
   14 caught, 0 missed

The other eight faults are release 1.2's, caught as before: clock tree
347.8 ps of skew, SLVT 47.11 %, pins off their edge, wire delay 0.4 %, drop
5.21 %, slack drop 798.2 ps, reset paths in shift, chain 0 broken.

6. Not checked
==============

- DRC was judged on sign-off's own draw of 79 windows on each layout, and
  after the record on six further draws on ECO 2's layout in R16's clone:
  ``signoff run signoff/rex_engine_eco2.toml --only drc --seed N`` for N
  from 3 to 8, each with its own output folder at two threads. Each passed
  drc, in 1,127 to 1,147 s. Their windows were not counted against release
  1.2's (249 of the die's 391 over 17 draws): the build folder that held
  their reports is no longer there. Draws 9 to 18 were not repeated.
- Power and IR drop rest on typical-only SRAM views and are estimates.
- The timer of the flow's own sessions reads no SI path with scan_en at 1
  from the kit's SDFH views, so the own check reads the hops with scan_en at
  0. Sign-off's shift mode times them.
- The read in the first hclk cycle after hresetn rises fails
  (``make eco1-hclk-first``, finding F20), and it is not one of the sign-off
  bench's twelve runs.
- ERR_COUNT's wrap at 2^32 is simulated only in the build with
  REX_COUNT_PRESET (``make eco1-count-wrap``), not in sign-off's RTL or
  gate-level runs.

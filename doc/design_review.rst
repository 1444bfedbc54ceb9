.. ==========================================================================
.. design_review.rst
.. Findings of the design reviews and their coverage
.. ==========================================================================

=====================
Design review record
=====================

1. Scope
========

The plan was reviewed before any design work by reviewers who had no part in
it and had only the requirements and the plan. A second review of the plan
worked five further cases. Each finding below gives the failing case, its
severity, the fix taken into the specification and the test or run that
covers it. A coverage entry names a bench run (``+test=NAME``), a project
script or a sign-off check; section 3 states which of them have been run and
with what result.

2. Findings
===========

The findings of the first review are F1 to F14, and those of the second
review F15 to F19. F20 was found by the tests of release 1.3 and is closed
by ECO 3 in release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Bank-mask dispatch with eight windows for eight contexts. With one rule
       in one bank only two contexts run, and with rules in disjoint bank
       pairs a freed context idles while the next job's banks are busy.
     - high
     - Bank offsets relative to a per-job bank base, copies of a rule placed
       by the loader, and dispatch of the oldest waiting job with a free copy
       in the freed context's parity (section 6.5).
     - ``+test=workload`` (scan_bytes_per_kcycle), ``+test=one_bank``, the
       crossbar assertion that no bank is addressed twice in a cycle
   * - F2
     - A rule spanning several banks waits while smaller jobs keep taking its
       banks, and can starve.
     - medium
     - Starts of younger jobs are counted against the oldest waiting job, and
       at AGE_LIMIT only that job may start (section 6.5).
     - ``+test=starvation``
   * - F3
     - Capture caps the scan rate for tagged jobs, and a capture job holds
       its window.
     - medium
     - Tag words read only for flagged transitions, capture holds only the
       job's half-windows, and the capture rate is stated (section 8).
     - ``+test=workload``, ``+test=long_tagged``
   * - F4
     - Intake cannot sustain four bytes a cycle on 64-byte jobs when the
       header takes its own cycle.
     - medium
     - A one-beat buffer takes the header while the previous beat is
       classified, and the last beat looks up only its valid bytes
       (section 6.2).
     - ``+test=intake`` (intake_bytes_per_kcycle)
   * - F5
     - Records leave in completion order, so two jobs of one flow tag and
       rule cannot be told apart.
     - medium
     - A 16-bit job number in the header, returned in the record
       (sections 3.1 and 4.1).
     - ``+test=backpressure``
   * - F6
     - A core reset during an AHB handshake loses the acknowledge, and the
       write is performed twice after the reset. A request raised as the
       core leaves reset is performed and answered ERROR, and a core reset
       shorter than an hclk period can go unseen and stall the bus.
     - high
     - A four-phase core reset handshake: the core's reset flag stays up
       until the hclk side's view of it has come back, the hclk side answers
       ERROR while the view is high, and the core accepts no request until
       the view has fallen and its echo is low, nor one it has not seen low
       since the last (section 10.2).
     - ``+test=reset_core``, its core reset race sweep included;
       ``make race-before``
   * - F7
     - An hclk reset during a handshake changes the held address and data
       under the core, and the next access can take an old acknowledge.
     - medium
     - The held registers have no reset, and no request is raised until the
       acknowledge synchronizer reads low (section 10.2).
     - ``+test=reset_hclk``
   * - F8
     - Registered job_ready and res_valid stay high into a core reset, so a
       beat is taken by a domain in reset, and a cut record misaligns the
       receiver.
     - high
     - Both outputs are gated by the synchronized core reset, and the first
       beat of a record is marked (sections 4.1 and 10.2).
     - ``+test=reset_core``
   * - F9
     - An early or late job_last, or a length of 0 or above 512, hangs a lane
       or writes into the next window.
     - high
     - Header checks, writes confined to the job's half-windows, dropped beats
       and the SHORT and LONG statuses (section 3.2).
     - ``+test=malformed``
   * - F10
     - Five or six lanes cannot be kept busy by eight windows on 512-byte
       jobs.
     - high
     - A lane count is taken only if the workload still gives 950 steps per
       lane per 1,000 cycles with it.
     - first synthesis cell count by module (runs/), ``+test=workload``
   * - F11
     - One clock tap in the middle of the east two thirds stretches every
       branch to about 430 um and exceeds the 350 ps insertion cap.
     - medium
     - A trunk to two balanced taps, LVT clock buffers and clock wire RC set
       for the tree's layers (section 11).
     - clock tree run; the project's skew and insertion script
   * - F12
     - The macro area was overstated, which put the planned core at 49.5 %
       instead of 52 %.
     - low
     - The floorplan script derives the core from the measured area.
     - the floorplan check's utilization figure
   * - F13
     - The DFA loop wires are about 160 um in each cycle of the step, and the
       orientation rule was wrong.
     - low
     - Budgets of 400 and 700 ps, and the south row flipped so its read pins
       face the band.
     - bank net lengths and paths through the bank outputs after global
       placement
   * - F14
     - The macros have no write mask, so a 32-bit write cannot update half
       of a 64-bit table word.
     - low
     - A staged low half written with the high half (section 5.2).
     - ``+test=ahb``
   * - F15
     - After a core reset in mid-job, intake takes a payload beat for a
       header and returns a record with an invented flow tag and job number.
     - high
     - A job_first input marks header beats, and after a reset intake drops
       beats until one has job_first high (section 3.3).
     - ``+test=reset_core``, ``+test=malformed``
   * - F16
     - Stopping the forward pass at the first accept reports "bc" for the
       rule abcd|bc on the window "abcd" instead of the leftmost match.
     - high
     - Both passes keep the latest accept and end on a stop flag or the
       window edge, and the table contract gives leftmost-longest results
       (sections 7.2 to 7.4).
     - the model's self-test on abcd|bc; the generator's brute-force check;
       ``+test=capture``
   * - F17
     - Nothing defines the tag word that a transition uses, so two tagged
       rules in different banks that share a state number read one word.
     - medium
     - A tag_base field in the descriptor, and the word at
       (tag_base + next) mod 256 (sections 7.1 and 8).
     - ``+test=capture``
   * - F18
     - A match record can leave before intake finds that the job is
       malformed, so the job gets a wrong status or two records.
     - high
     - A record is sent only after its job_last has been seen, and SHORT and
       LONG replace the scan result (sections 3.2 and 4.1).
     - ``+test=malformed``
   * - F19
     - An asynchronous reset assertion drops res_valid and job_ready between
       clock edges, which can upset the live neighbours.
     - medium
     - The reset synchronizer synchronizes assertion as well as release, so
       both outputs change only on core_clk edges (section 10.2).
     - ``+test=reset_core``; sign-off crossings (reset scheme)
   * - F20
     - An AHB read whose address phase falls in the first hclk cycle after
       hresetn rises is ignored, because the slave's reset synchronizer still
       holds the hclk domain in reset, and it ends OKAY with the old read
       data. The interface specification (section 6) requires it to be
       served normally.
     - medium
     - Closed in release 1.4 (ECO 3). The hclk domain takes hresetn as a
       synchronous reset with no synchronizer, and hresetn is timed as an
       input of hclk (rex_engine interface, section 7.1). Releases 1.0 to
       1.3 carry the fault. The base bench's ``+test=reset_hclk`` did not
       present an address phase in that cycle, because its master left
       reset through a two-flop synchronizer of its own, modelled on the
       slave's, so its first transfer came two edges after hresetn rose,
       just when the slave left reset.
     - ``+test=reset_hclk`` and ``+test=reset_core``; ``make f20-before``
       fails both with the synchronizer of releases 1.0 to 1.3 (section 7)

3. Status of the coverage
=========================

The bench runs below are those of the release run R16 at commit 67562c0
with LANES 3, in the sign-off of rex_engine (twelve runs of the testbench on
the RTL, 16 of 16 items passed), with release 1.3's new checks (section 4).
Release 1.5's sources hold ECO 1's and ECO 3's bench, in which
``+test=err_count`` takes the place of ``+test=malformed`` and runs the
malformed case first, and ``+test=reset_hclk`` and ``+test=reset_core`` hold
the first-cycle checks of findings F20 and H2 to H4. ``+test=reset_core``
also runs the core reset race of section 8 (1,841 points). In runs R21 and
R22 the sign-off ran the twelve runs on the RTL (16 of 16 items passed) and
on the synthesis and final netlist (gatesim, 24 of 24), and ``make
f20-before`` and ``make race-before`` failed the runs that hold those checks
on the earlier RTL, in CI.

======================= ===================== =================================
Finding                 Run                   Result
======================= ===================== =================================
F1                      +test=workload        2,936 steps per 1,000 cycles,
                                              979 per lane; crossbar assertion
                                              silent in all runs
F1                      +test=one_bank        989 steps per 1,000 cycles
F1, F2                  +test=starvation      every job within the bench's
                                              bound; banks case of 220 jobs on
                                              rules of one to eight banks
F3                      +test=long_tagged     1,970 steps per 1,000 cycles
F4                      +test=intake          3,974 bytes per 1,000 cycles
F5                      +test=backpressure    pass
F6, F8, F15, F19        +test=reset_core      pass
F19                     reset_paths.tcl       no path from a reset pin to an
                                              output in func or in shift, on
                                              ECO 1's layout
F7                      +test=reset_hclk      pass
F9, F15, F18            +test=malformed       pass; in the patched copy within
                                              +test=err_count
F10                     run record R01        LANES 3; 979 steps per lane
F14                     +test=ahb             pass
F16                     model self-test       abcd|bc on "abcd" gives 0 to 4
F16, F17                +test=capture         pass, backtracking case included
E1, E5, E6              +test=err_count       pass in the patched copy, on the
                                              RTL and on ECO 1's netlist
                                              (gatesim)
======================= ===================== =================================

F19 is covered in the bench as far as a two-state simulation shows it:
job_ready and res_valid are checked low from the third core_clk edge after
core_rst_n falls. That the outputs change only on clock edges is checked by
scripts/reset_paths.tcl, which finds no timing path from core_rst_n or
hresetn to an output port. In shift, where test_mode bypasses the
synchronizers, the SDC holds both resets inactive, as the tester does while
the chains shift, and the script passes; with the resets left free it finds
the two paths to job_ready and res_valid and fails (scripts/own_checks_bad.sh).

F11, F12 and F13 were checked on the layouts below.

======= ========================================= ==============================
Finding Run                                       Result
======= ========================================= ==============================
F11     R06, scripts/clock_tree_check.tcl on      insertion 359.2 ps, skew
        6_final.odb with its extracted SPEF       66.4 ps: over the 350 ps limit
F11     R08, the same on the ECO's layout         insertion 333.3 ps, skew
                                                  55.9 ps: within both limits
F11     R16, the same on ECO 2's layout, ECO      insertion 336.1 ps, skew
        1's flops included                        56.3 ps: within both limits
F12     R16, the floorplan check on ECO 2's       core 218.86 x 167.40 um,
        layout                                    1.307:1, 52.0 % utilization
                                                  at the floorplan; 68 of 68
                                                  tests pass, chains 1,715 to
                                                  1,716 (on ECO 1's layout,
                                                  R14, the chain balance had
                                                  failed)
F13     R06, ``make bank-paths`` after global     addr_in nets up to 120.7 um,
        placement                                 rd_out up to 94.8 um; worst
                                                  path out of a bank +266.5 ps
                                                  at SS, ideal clocks
F13     ``make bank-paths`` on release 1.1's      addr_in nets up to 104.8 um,
        routed layout, placement estimate         rd_out up to 85.2 um; worst
                                                  path out of a bank +234.7 ps
                                                  at SS, ideal clocks
======= ========================================= ==============================

The clock tree uses SLVT buffers, not the LVT of F11's fix: with LVT the
latest register was reached at 361 ps at SS on the placement of run R05.
F11's extracted figure fell from R06 to R08 because the branches are now
balanced on the calibrated placement estimate, and a delay cell that makes
its branch late is taken out again (correlation record, section 3).

The findings of ECO 1's review were checked on its layout as below (runs
R13 and R14).

======= ========================================= ==============================
Finding Run                                       Result
======= ========================================= ==============================
E2      flow/eco1.tcl, FLW-0967                   every new flop on an ungated
                                                  core_clk leaf, at most two a
                                                  leaf, none on a leaf over
                                                  40 ps at SS
E2      clock_tree_check.tcl, sign-off's clocks   see F11 above; clock slew
                                                  within 60 ps at TT
E3      sign-off's electrical check               no slew, capacitance or
                                                  fanout over its limit
E4      scan_shift_sim.sh                         8 chains shift their lengths,
                                                  chain 2 1,744 flops and chain
                                                  6 1,712
E6      sign-off of rex_engine_eco1               SIGNOFF PASS, equiv against
                                                  the patched sources
======= ========================================= ==============================

4. Mutants that survive
=======================

Sign-off's mutant run of R08 caught 28 of 30 mutants (one more was proved
equivalent) and 18 of 20 in the control logic, as did those of R12 and of
rex_engine_eco1 in R13, with the same survivors; no mutant of R13's draw fell
in ECO 1's logic. Mutants 25 and 103, which
invert a lane's ready term and cost a step slot per matched job, are caught
by ``+test=latency`` against the lone-job latency that the interface
specification gives (section 3.4). The four that survive are listed below
with the reason that no specified behaviour tells them apart.

======== ================================================ ======================================
Mutant   Change                                           Reason
======== ================================================ ======================================
1        rex_lane, lane 2 context 1: forward stuck at 1   One unused class read at word 0 of a
         in the request term                              reverse pass, which the pass ends
                                                          before using; the prefetch slack
                                                          absorbs it, and latency under
                                                          contention is not specified
5        rex_class_port: above_grant[2] stuck at 0        Changes only the round-robin order of
                                                          readers in one cycle, which is not
                                                          specified
93       rex_window_port: !write stuck at 1 in the grant  Unreachable: a window read is taken
                                                          only with RUN 0 and the engine idle,
                                                          when intake cannot write (the same
                                                          fact as the coverage exclusion in
                                                          rex_cfg)
107      rex_cfg: bit 29 of the JOB_COUNT adder stuck     Shows only after 2^29 records
         at 0
======== ================================================ ======================================

Three further draws on ECO 1's patched copy (``signoff run
signoff/rex_engine_eco1.toml --only mutants --seed N`` for N of 1 to 3) were
run as a probe after release 1.2. They caught 25, 26 and 26 of 30 over all
modules, so the draw of seed 1 fell below the bar of 26, and 18, 19 and 18 of
20 in control logic. The three mutants that fell in ECO 1's logic were
caught. The eighteen survivors, all in logic that release 1.1 already had,
were then analysed one by one. Twelve are now caught by new checks in the
existing bench runs, one is proved equivalent by a project script, three
change only behaviour that the specifications leave open, and two are held to
be unreachable without a proof. No RTL changed, so the draws stayed the same.

The survivors and their outcomes are listed below. Places are those of the
patched copy. Each new check was run against its mutant in the probe's
mutated netlist, and the rerun of the probe caught it in the run named.

.. list-table::
   :header-rows: 1
   :widths: 5 7 22 30 36

   * - Seed
     - Mutant
     - Place
     - Change
     - Outcome
   * - 1
     - 1
     - rex_result.sv:282
     - ``record_source == SRC_CAPTURE0`` stuck at 1 in cap_release
     - caught by ``+test=capture``, capture case under result stalls. A record
       of another source releases capture unit 0, which starts its next job
       and sends unset tags in the held record.
   * - 1
     - 21
     - rex_dispatch.sv:441
     - bank_oldest[5] inverted in issue_oldest
     - caught by ``+test=starvation``, age order. Six short jobs start ahead of
       the oldest waiting job against an AGE_LIMIT of 3.
   * - 1
     - 24
     - rex_dispatch.sv:344
     - lengths[slot_span[slot]] stuck at 0 in fit, half-window 6, parity 1,
       base 0
     - caught by ``+test=starvation``, age order with five half-windows held
       first. The second long job lands in half-window 6 and cannot start in
       parity 1, so only two short jobs start ahead.
   * - 1
     - 25
     - rex_dispatch.sv:298
     - age[119] stuck at 1 in older, half-windows 14 and 15
     - caught by ``+test=capture``, backtracking order. Both waiting jobs are
       selected at once, and a MATCH record comes back as NO_MATCH.
   * - 1
     - 26
     - rex_dispatch.sv:613
     - a constant inverted in the release of own_valid, parity 0, bank 5
     - caught by ``+test=starvation``, lone latency on each rule of one bank.
       The job on bank 5 starts in parity 1 and takes 445 cycles against 444.
   * - 1
     - 101
     - rex_intake.sv:523
     - beat_valid stuck at 1 as the load condition of pack_class
     - survives, held to be equivalent without a proof
   * - 1
     - 102
     - rex_lane.sv:288
     - ``~word_valid`` stuck at 1 in need_current of lane 1, context 1
     - survives, timing only, not specified
   * - 2
     - 0
     - rex_dispatch.sv:70
     - the candidates term stuck at 0 in bank_oldest
     - caught by ``+test=starvation``, age order. Seven short jobs start ahead.
   * - 2
     - 1
     - rex_cfg.sv:318
     - req_addr[7] stuck at 1 in the low word enable of rule 58
     - caught by ``+test=ahb``, rule table written from the top down. The
       write of rule 42 also lands on rule 58.
   * - 2
     - 16
     - rex_reset_sync.sv:24
     - ``~rst_n_in`` stuck at 1 in the test bypass of the hclk synchronizer
     - caught by ``+test=reset_core``. A read in test mode with core_rst_n low
       is answered OKAY instead of ERROR.
   * - 2
     - 19
     - rex_dispatch.sv:432
     - bit 6 of issue_length stuck at 1
     - survives, timing only, not specified
   * - 2
     - 97
     - rex_cfg.sv:272
     - ``state == S_IDLE && req_valid`` stuck at 1 in staging
     - caught by ``+test=ahb``. A low half refused while a job is in the
       engine is staged once the engine turns idle.
   * - 3
     - 1
     - rex_backtrack.sv:233
     - ``opcode == OP_SAVE`` stuck at 0 in finish_status
     - caught by ``+test=capture``, SAVE loop. The job ends with STEP_LIMIT
       instead of STACK_OVERFLOW.
   * - 3
     - 11
     - rex_class_port.sv:53
     - gnt[2] stuck at 1 in the load enable of priority_mask
     - survives, timing only, not specified
   * - 3
     - 16
     - rex_sram_256x32.sv:15
     - stack_addr[7] stuck at 1 at the stack SRAM
     - caught by ``+test=capture``, greedy program 204 entries deep. The job
       ends with STEP_LIMIT instead of MATCH.
   * - 3
     - 27
     - rex_cfg.sv:235
     - ``~req_write`` stuck at 1 in tbl_read
     - proved equivalent, ``make proof-tbl-read``
   * - 3
     - 97
     - rex_lane.sv:369
     - own_cycle stuck at 1 in the turning term of lane 0, context 0
     - survives, held to be unreachable without a proof
   * - 3
     - 108
     - rex_intake.sv:527
     - ``group == 2'd0`` stuck at 0 for pack_byte[10]
     - caught by ``+test=ahb``, a job of 82 bytes whose last window word holds
       a stale byte where the specification requires zero (section 6.2)

The probe's figures before and after the new checks are given below. The
draws after ran on the sources of release 1.3, each with its own output
folder.

===== ============= ============= ================= =================
Seed  All, before   All, after    Control, before   Control, after
===== ============= ============= ================= =================
1     25 of 30      30 of 30      18 of 20          18 of 20
2     26 of 30      29 of 30      19 of 20          20 of 20
3     26 of 30      28 of 30      18 of 20          19 of 20
===== ============= ============= ================= =================

Sign-off still counts mutant 27 of seed 3 as a survivor, because its own
proof does not finish within its minute. The default draw is unchanged on
both sources, at 28 of 30 and 18 of 20 with mutants 1, 5, 93 and 107
surviving, and the runs reach 100 % of lines and branches (1,414 and 635
points on the base sources, 1,423 and 640 on the patched copy).

Mutant 27 of seed 3 raises tbl_read for table writes as well as for reads.
scripts/proof_tbl_read.sh proves with Yosys that rex_cfg and its mutant have
equal outputs, with the mutant's tbl_read equal to the original's tbl_read
ORed with tbl_write (10,656 equivalences by induction). A second induction
over rex_ahb_slave and rex_cfg proves that no table write is under way with
the window region as its target. The slave's hclk side is cut to free inputs
there, so the result holds for any relation of the two clocks. The crossbar
and the backtracking unit take tbl_read only ORed with tbl_write, and the
window port only with the window region as the target, which the script
checks in the sources. Both inductions start from zeros, as sign-off's own
proofs do, and each fails when the flag or the target condition is changed.

Three survivors change only timing that the specifications leave open.
Mutant 102 of seed 1 makes context 1 of lane 1 fetch its current class word
again instead of the next one, so that context waits at each word boundary.
The latency is given only for a job on an idle engine, which runs on context
0 (rex_engine interface, section 3.4), and the rate requirement is the
workload's 950 steps per lane (rex_engine regex verification engine, section
13.1), which the mutant still meets. Mutant 19 of seed 2 adds 64 to a lane's
length for windows whose length has bit 6 clear. A lane then ends a LONG job
when its job_last is taken instead of at the stated length. The status,
offsets and steps stay the same, because a record is sent only after its
job_last (rex_engine regex verification engine, section 4.1). Only the
latency of a LONG job whose job_last comes after its scan changes. The
interface specification's latency (section 3.4) does not exclude a LONG job,
but its formula leaves out the wait for job_last, so it gives no latency for
that case. Mutant 11 of seed 3 clears the class port's round-robin mask in
every cycle without a grant, which changes only the order of class memory
readers, as mutant 5 of the default draw does.

Two survivors were held to be unreachable in release 1.3, with no proof
run. Release 1.4 gives each a proof on ECO 3's copy, and each proof rests
on facts that it assumes and does not prove, so sign-off still counts both
as survivors.

Mutant 101 of seed 1 reloads pack_class while no beat is looked up. The
reload rewrites the group of the last lookup with classes from the current
class map, so the class word can change only if the map is written while a
word is still open. ``make proof-pack-class`` (scripts/proof_pack_class.sh)
first proves the class map, whose word clock gates are modelled as latch and
AND, equal to a map of enabled flops. It then proves the mutant equal to
rex_intake with the reload beside it (3,965 of 3,965 equivalences), and
proves by k-induction over intake, rex_cfg and the class map, at depth 5,
that the reload matches pack_class at every write (10 assertions). rex_cfg
writes the class map only two cycles after intake was idle, and no word is
open then. The proof assumes that rex_result frees only half-windows that
are given out. Without that assumption a bounded check finds a divergence
through a corrupted free count, so the assumption carries the proof. The
specification's rule that every accepted header gives exactly one record
(section 4.1) implies it, and the bench checks that rule, but it is not
proved. On a copy whose rex_cfg accepts class map writes while running, the
script fails at the induction.

Mutant 97 of seed 3 (96 in the draw on ECO 3's copy, the same mutation of
rex_lane.sv line 369) lets lane 0, context 0 turn to the reverse pass in its
own cycle. ``make proof-lane-turn`` (scripts/proof_lane_turn.sh) proves the
mutant equal to rex_lane unless context 0 is forward in its own cycle with
a pass end and a match, and proves by induction on rex_lane alone that this
case never arises (5 assertions). The induction assumes eight facts of
dispatch and intake: a context is started only while idle, a job's bytes at
its start and while forward are within its stated length, and while the
job holds its half-window its bytes never fall, its closed flag stays set,
its bytes do not change once it is closed, and it closes without new bytes
only at its stated length. None of them is proved. An induction of the
intake facts on rex_intake passed its base case to depth 6, but its
induction step did not finish within 30 minutes and was stopped. On a copy
whose end_after lacks the length term, the script fails at the induction.

The bench runs and what each covers are listed below. The patched copy runs
``+test=err_count`` in the place of ``+test=malformed``. The twelve runs take
about 8 s in sign-off's RTL simulation.

======================= ==========================================================
Run                     Coverage (new checks in the second sentence)
======================= ==========================================================
+test=workload          scan rate of the workload case against 950 steps per lane,
                        SCAN_STEPS, STATUS while jobs are in the engine
+test=intake            intake rate against 3,800 bytes per 1,000 cycles
+test=one_bank          scan rate on rules of one bank
+test=long_tagged       scan rate on long tagged jobs
+test=backpressure      result stalls, gaps and junk between beats, outputs
                        against inputs between edges
+test=ahb               register map, sizes, bursts, table read-back, staging,
                        refusals while running, window contents. Rule table and
                        class map written from the top down, a low half refused
                        as the engine turns idle, a last window word of one to
                        four bytes
+test=reset_core        core resets in a job, in a record, with core_clk stopped,
                        in test mode and at each cycle of a handshake. A read
                        refused in test mode with core_rst_n low
+test=reset_hclk        hclk resets at twelve offsets of a read and of a write
                        with the engine busy
+test=malformed         header checks, SHORT and LONG, stray beats (base only)
+test=err_count         malformed case, then ERR_COUNT during traffic, with a
                        record held, across a core reset and on backtracking
                        errors (patched copy only). Two hclk resets during error
                        records, the first read at the hclk domain's release and
                        one cycle later, and the wrap of section 5.3 when built
                        with REX_COUNT_PRESET
+test=capture           capture case, backtracking case. Capture under result
                        stalls, two backtracking jobs waiting in half-windows 14
                        and 15, a SAVE loop to STACK_OVERFLOW and a stack 204
                        entries deep
+test=latency           lone-job latency on the workload's untagged rules at both
                        header parities and on lanes 0 to 2
+test=starvation        starvation case and banks case. Age order at AGE_LIMIT 3
                        with 0, 3, 5 and 6 half-windows held first, lone latency
                        on every rule of one bank at both header parities
======================= ==========================================================

ERR_COUNT's wrap at 2^32 cannot be reached by sending records, so the
patched bench deposits both counters into the RTL registers, JOB_COUNT at
its distance from ERR_COUNT, and then counts. Sign-off's design check allows
no reference into the design, and gate-level simulation runs the same twelve
runs on a flat netlist without those registers. The deposit is therefore
built only with REX_COUNT_PRESET, by ``make count-wrap``, and every
other build prints that the wrap was not simulated. The results of the
project's own runs are given below.

======================= ================================ ==========================
Run                     Outcome                          Result
======================= ================================ ==========================
make count-wrap         ERR_COUNT from 0xFFFFFFFD reads  pass; a counter that
                        3 after six error records,       saturates instead is
                        JOB_COUNT 43 above it            caught
+test=err_count, hclk   OKAY with the count of the       pass, counts exact after
resets                  records taken around the read    the traffic
make hclk-first         OKAY with the count of the       pass (23, with 22 error
                        records taken before the address records before the
                        phase                            address phase)
make proof-tbl-read     both inductions proved           pass
======================= ================================ ==========================

The read of ``make hclk-first`` falls in the first hclk cycle after hresetn
rises. It failed on ECO 1's copy (finding F20) and passes on the sources of
release 1.5, which take hresetn as a synchronous reset. Mutant 107 of the
default draw is still reached only by a preset, which the sign-off builds
leave out.

The draws on release 1.5's sources, each with its own output folder, are
given below. They caught as many mutants as the same draws on release 1.3's
sources and on ECO 3's copy, and no new survivor appeared: the default draw
left mutants 1, 5, 93 and 107, seed 1 left 101 and 102, seed 2 left 19 and
seed 3 left 11, 27 and 96. Mutant 97 of seed 3 in release 1.3's draw is
numbered 96 in this draw and in ECO 3's.

============= ============= =================
Draw          All           Control
============= ============= =================
default       28 of 30      18 of 20
--seed 1      30 of 30      18 of 20
--seed 2      29 of 30      20 of 20
--seed 3      28 of 30      19 of 20
============= ============= =================

5. Review of ECO 1
==================

The plan of functional ECO 1 (the ERR_COUNT register of the specification,
section 5.3) was reviewed before its patch was written, by a reviewer who had
only the requirements, the specification and the ECO's plan. The findings are
E1 to E6. Their coverage on the ECO's layout is given in the run record of
ECO 1.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - One error flag loaded when a record starts is read when the previous
       record's last beat is taken, if the next record starts while that beat
       is held. A NO_MATCH record followed by a BAD_RULE record then counts
       two errors. A flag taken from the job table before the SHORT and LONG
       override misses a SHORT job whose scan matched.
     - high
     - The flag is loaded from the status field of the first beat while that
       beat is on the stream, and error_sent is loaded from it together with
       record_sent when the last beat is taken.
     - ``+test=err_count`` (held first beat, mixed statuses with result
       stalls); equivalence of the layout with the patched RTL
   * - E2
     - A new flop hung on the nearest clock leaf can sit behind a table
       word's clock gate, which runs only while the tables are loaded, and
       32 flops on one leaf add about 8 ps there.
     - high
     - Each new flop takes the core_clk leaf of the nearest released flop
       whose leaf reaches the clock port through buffers only, with at most
       two new sinks on one leaf and none on a leaf over 40 ps of slew at
       SS.
     - flow/eco1.tcl (FLW-0967 names each leaf); clock_tree_check.tcl and
       sign-off's clocks check on the ECO's layout
   * - E3
     - The flag crosses about 160 um from the result unit to the counter. An
       unbuffered net there reaches about 500 ps of slew against the 320 ps
       limit while setup still passes, so a setup repair adds no buffer.
     - medium
     - Slew, capacitance and fanout are repaired on every new net before
       setup and hold.
     - sign-off's electrical check and slack at SS and FF on the ECO's layout
   * - E4
     - Stitched into one chain, the two groups of new flops need scan hops
       of up to 200 um, the nearest chain to the counter can be the hclk
       chain, and an unconnected scan enable stops the shift.
     - medium
     - The counter and error_sent are spliced into core_clk chain 2 in front
       of job_count[0], the flag into core_clk chain 6 in front of
       res_data[63], each with the scan enable of its neighbour.
     - scan_shift_sim.sh through every chain at its new length; shift-mode
       hold at FF in sign-off
   * - E5
     - "ERR_COUNT never exceeds JOB_COUNT" fails for two reads taken apart
       while records are sent, and after JOB_COUNT wraps.
     - medium
     - The specification states that the two counts differ by the records
       with status 0 or 1, modulo 2^32 (section 5.3).
     - ``+test=err_count`` (JOB_COUNT read after ERR_COUNT, difference
       against MATCH and NO_MATCH records received)
   * - E6
     - The plan named no functional test, equivalence run or sign-off of its
       own, and a bench that expects the base behaviour at 0x1C fails on the
       ECO's netlist.
     - medium
     - The patch carries ``+test=err_count`` and the testbench's ERR_COUNT
       checks, and signoff/rex_engine_eco1.toml judges the ECO's layout
       against the patched sources.
     - sign-off of rex_engine_eco1 (bench, equiv, frozen, goals)

6. Review of ECO 2
==================

The plan of metal-only ECO 2 (ECO 2's notes as first written, sections 1 to
5) was reviewed by a reviewer who had no part in it and had the
requirements, the specification, the integration notes, ECO 1's notes and
patch and the project's scan and ECO scripts. A first draft of flow/eco2.tcl
was written while the review ran, and the reviewer saw it as it appeared.
Its one trial was stopped by hand in detailed routing before the findings
came back (run record R15, section 2), and the fixes below went into the
script before the later trials. The
findings are G1 to G14. The fixes are in the ECO's notes as they stand, and
their coverage on ECO 2's layout is given in the run records of ECO 2.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The detailed router also rips up and reroutes nets that the ECO did
       not touch (ECO 1 touched 323 nets and sign-off counted 388 rerouted),
       so one extra net fails the goal of at most 26 rerouted nets, and a
       moved clock trunk can raise the insertion delay.
     - high
     - flow/eco2.tcl writes the DEF before and after the route and stops if
       any net outside the plan's 26 changed (scripts/def_nets_diff.py).
     - FLW-1014 in the ECO's log; sign-off's frozen check and
       nets_rerouted goal; clock_tree_check on ECO 2's layout
   * - G2
     - The plan's hold estimate (receiver's slack plus the change of QN
       arrival) leaves out the common clock path that the timer credits,
       and five hops lay within 3.5 ps of the 12 ps floor. The first trial
       confirmed it: one hop estimated at 13.6 ps timed 7.6 ps.
     - high
     - Every candidate hop is wired alone on ECO 1's database and timed
       before the plan is chosen (scripts/eco2_whatif.tcl), and the ECO
       times all hops again before routing and stops below 10 ps.
     - FLW-1010 and FLW-1011 in the ECO's log; scan_hops_ff and
       scan_hops_ss; sign-off's slack check
   * - G3
     - A hold buffer that drives functional pins as well as the chain would
       take them along when its input is moved, which changes the function.
     - medium
     - Only hops whose buffers each drive one pin are candidates, and the
       ECO checks the path from each first pin to its SI again.
     - FLW-1006; sign-off's equiv check
   * - G4
     - The order file written by tracing the rewired database is compared
       with the same netlist, so a hop wired to the wrong QN goes unseen
       while the chains stay whole.
     - medium
     - The ECO applies the plan's moves to ECO 1's order file and stops
       unless the traced order equals it.
     - FLW-1015; scan_shift_sim; own-checks-bad with two flops swapped in
       the order file
   * - G5
     - The job_ready target was checked only from the hand-off views, which
       make signoff does not write, and res_valid was not judged.
     - medium
     - make signoff runs reset_term, which times job_ready and res_valid on
       release 1.1's and on ECO 2's layout and bounds both to 2 ps.
     - reset_term in make signoff; make reset-term on the hand-off view
   * - G6
     - The tree walk could pick the AOI21's own net or a net above the
       output gates, and equivalence holds test_mode at 0, so the new
       reset's function in test mode is not proved.
     - medium
     - The ECO stops unless the net is net10092, driven by a buffer and on
       no path to job_ready or res_valid. scripts/eco2_reset_proof.sh proves
       eco1__109_ equal to net10092 with test_mode free.
     - FLW-1007 and FLW-1008; reset_proof in make signoff
   * - G7
     - The chains' polarities and lengths change for the tester, the
       integration notes still give 1,711 cycles for the longest chain, and
       no order file is handed off.
     - medium
     - doc/integration.rst and the specification's scan table give the new
       lengths and polarities, and make handoff writes
       rex_engine_scan_order.txt with each flop's position and polarity.
     - handoff_check (scan order against the layout's chains);
       own-checks-bad with a swapped order file
   * - G8
     - Each of the 18 QN nets is rerouted whole, and some are DFA state or
       class bits on the first-cycle paths, whose setup the plan did not
       look at.
     - medium
     - Drivers need 20 ps of setup slack on their QN paths at SS.
     - sign-off's slack and electrical checks in both modes
   * - G9
     - An antenna stops the ECO with no way out, the tie net crosses 33 to
       50 um, and a pin that loses access (DRT-1231) is not handled.
     - medium
     - A routing failure stops the ECO with its message, and an antenna
       stops it. The tie net is a constant, so coupling onto it changes no
       function.
     - check_antennas in the ECO; sign-off's antenna, DRC and LVS checks
   * - G10
     - The synchronizer rule rests on names in the planner alone, so a hop
       on a first stage's QN would go unseen.
     - low
     - check_floorplan.tcl gains scan:synchronizers, which requires each
       first stage's QN to reach its second stage alone.
     - floorplan_check; own-checks-bad with a spare joined to a first stage
   * - G11
     - Hop lengths were measured between flops, though eight hops start at
       a hold buffer.
     - low
     - Lengths run from the driving flop to the hop's first pin.
     - eco/eco2/plan.txt; scan_hops tables
   * - G12
     - Only the estimates before routing were recorded for the hops.
     - low
     - Each hop's length, routed QN wire and extracted hold slack at FF and
       SS are written by scripts/eco2_hops.tcl.
     - scan_hops_ff and scan_hops_ss in make signoff, and the run record
   * - G13
     - The three spare cells are not held, so a later repair could sweep
       them.
     - low
     - The ECO marks them dont_touch.
     - flow/eco2.tcl
   * - G14
     - The notes' tables and figures had errors (a column too narrow, a
       range of 1,714 to 1,716, run lengths that cannot hold together), and
       make signoff fell back to the base layout's order file.
     - low
     - The notes were corrected, and a missing order file fails
       scan_shift_sim.
     - the notes as they stand

The findings of ECO 2's review were checked on its layout as below (runs
R15 and R16).

======= ========================================= ==============================
Finding Run                                       Result
======= ========================================= ==============================
G1      flow/eco2.tcl, FLW-1014, and sign-off's   26 of 72,513 nets changed, all
        frozen check and goals (R16)              planned; nets rerouted 26 of
                                                  at most 26; clock tree 0
                                                  changes
G2      make eco2-plan and FLW-1010 (R15, R16)    a hop estimated at 13.6 ps
                                                  timed 7.6 ps and was left
                                                  out; the 18 hops of the plan
                                                  hold 14.1 to 32.2 ps before
                                                  routing and 16.0 to 35.7 ps
                                                  at FF extracted
G3      FLW-1006 and sign-off's equiv (R16)       every first pin reaches its
                                                  SI alone; 12,107 of 12,107
                                                  registers proved
G4      FLW-1015, scan_shift_sim, own-checks-bad  traced order equals the
        (R16)                                     plan's; 8 chains shift their
                                                  lengths; a swapped order
                                                  file is caught
G5      reset_term in make signoff, make          +1.9 ps on job_ready, +1.4 ps
        reset-term (R16)                          on res_valid; 558.4 ps in the
                                                  SS view against 556.6 ps
G6      FLW-1007, FLW-1008, reset_proof (R16)     net10092 taken, on no path to
                                                  the outputs, proved equal to
                                                  the patch's net with
                                                  test_mode free
G7      make handoff (R16)                        order file written and read
                                                  back against the chains
G8      sign-off's slack and electrical checks    pass in both modes at every
        (R16)                                     corner
G9      check_antennas in flow/eco2.tcl, sign-off no antenna violation; LVS and
        antenna, DRC and LVS (R16)                DRC clean (the kit has no
                                                  antenna rules for sign-off)
G10     floorplan_check, own-checks-bad (R16)     5 of 5 first stages feed their
                                                  second stage alone; a spare
                                                  on a first stage is caught
                                                  after the test was corrected
                                                  (R16's record, section 5)
G11     eco/eco2/plan.txt                         lengths 1.35 to 7.94 um to the
                                                  first pins
G12     scan_hops_ff and scan_hops_ss (R16)       table in R16's record
G13     flow/eco2.tcl                             the three spares dont_touch
G14     the notes as they stand                   corrected
======= ========================================= ==============================

7. Review of ECO 3
==================

The plan of ECO 3 (ECO 3's notes as first written, with its RTL and
constraint patches) was reviewed by a reviewer who had no part in it and had
the requirements, the specification, the interface specification, the
integration notes and the RTL. The plan changed while the review ran, from
three inputs tied low to three pin moves, and the reviewer saw both. The
fourth pin move of the notes as they stand answers finding H5. The reviewer worked the cases in a slave-level
testbench of its own, with a core model of variable latency and a
synchronizer model that may take a change one edge late, and in a probe
copy of the project's bench. The findings are H1 to H8. H9 and H10 were
found while the bench of the patched copy was written.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - With hresetn low for only two hclk edges, an access cut while its
       request is up can raise its acknowledge after the first request
       after the reset, which then ends OKAY with the cut access's data (a
       read of 0x0024 returned 0xDEAD0014 with core_clk at 787 MHz and one
       synchronizer taking the change an edge late). Four edges held down to
       a core_clk period of 2.5 ns.
     - high
     - The documents keep the four-cycle minimum of releases 1.0 to 1.3 and
       state that core_clk must run at 400 MHz or more (rex_engine
       interface, section 7.1; integration notes, section 5).
     - The bench's resets are four cycles long; the margin rests on the
       reviewer's model, which the sign-off bench cannot reproduce
   * - H2
     - The bench of the first plan did not test the first cycle after
       hresetn rises, because its master still left reset two edges late.
     - high
     - ECO 3's bench drives hresetn from a fabric flop, gives the master a
       mode that leaves reset with it, and checks the first access after
       four kinds of reset (ECO 3's notes, section 4).
     - ``+test=reset_hclk``, ``+test=reset_core``; ``make eco3-f20``
   * - H3
     - The slave now enters reset at the first edge that samples hresetn
       low, two edges earlier than before. A master that synchronizes
       hresetn on assertion completes a cut transfer with OKAY, and a
       dropped write looks done. The bench's old master did so unseen.
     - medium
     - The integration notes (section 5) require every master on hresetn
       to enter reset at that edge and to treat a cut transfer as lost, as
       AHB-Lite masters do. The bench's new master enters reset at that
       edge.
     - ``+test=reset_hclk`` with the new master; the rule is the chip's
   * - H4
     - The outcome table left out the wait states and ERROR at edge R and
       their length, said that the core performs every seen request, and
       did not say that ahb_hrdata can load at edge A.
     - low
     - Corrected in the rex_engine interface, section 7.1.
     - ``+test=reset_core`` checks ERROR while the core is in reset and
       OKAY from three hclk cycles after it leaves
   * - H5
     - meta_n, now a spare, keeps hresetn on its D pin through the port
       buffer alone, and that path now has a hold check that a metal-only
       change cannot lengthen.
     - low
     - The path held at -6.6 ps at FF on release 1.1's layout. meta_n's D
       pin now takes the AOI21's output, which carries hresetn through two
       gates, a fourth pin move (ECO 3's notes, section 3).
     - flow/eco3.tcl's hresetn hold gate; reset_timing at SS, TT and FF;
       sign-off's hold check at FF
   * - H6
     - The two spare flops have no match in the patched synthesis, so the
       equivalence check might fail.
     - low
     - A trial of the equivalence check on the patched synthesis with the
       two flops added, meta_n's D on hresetn, passed 6 of 6 items. The first
       layout, with meta_n's D on its own inverted QN, failed it: the next
       states of both spares were undecided. meta_n's D now takes a net
       that carries hresetn (H5).
     - sign-off's equiv check of rex_engine_eco3
   * - H7
     - The four-state reset simulation could not find the patched copy's
       files.
     - low
     - scripts/reset_x.sh resolves a copy's names from the project's root
       and takes its testbench from RESET_X_TB.
     - CI step eco3_reset_x; a design.json naming a missing file fails it
   * - H8
     - hresetn becomes a chip-level path with a hold requirement, and only
       the chip can see whether it is launched by an hclk flop.
     - low
     - The integration notes (section 5) state both, and section 4 gives
       the Liberty figures of ECO 3's views.
     - ``make handoff`` on ECO 3's layout
   * - H9
     - The acknowledge of a cut access is seen low by edge R in every phase
       of the bench's sweep, so the wait states of edge R are reached only
       with core_clk stopped.
     - low
     - The bench stops core_clk to hold the acknowledge high, and the
       record says that the case lies outside the clock rule.
     - ``+test=reset_hclk``
   * - H10
     - If core_clk stops while the core holds a cut access and restarts
       after the first request after the reset has risen, that request ends
       OKAY with the cut access's response (a read returned 0000c3a5 for
       AGE_LIMIT). Releases 1.0 to 1.3 do the same from six hclk cycles.
     - medium
     - None in the RTL. The documents require core_clk to run while
       hresetn is low and an access is in progress (rex_engine interface,
       section 7.1). The case is kept as a listed weakness.
     - not in the sign-off bench, because it breaks the clock rule; a
       probe run outside it showed the fault

8. Review of the core reset handshake
=====================================

The core reset handshake of the AHB slave (specification, section 10.2)
replaces the two-flop copy of the core reset level that the hclk side read
before. The findings below came from working the cases of the RTL through,
and from the bench's core reset race sweeps (``+test=core_reset_race``,
parts 1 to 5, within ``+test=reset_core``) and probe copies of the RTL run
on them. No independent review was held.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - With the level copy, a request raised as the core leaves a four-cycle
       reset was performed and answered ERROR (STEP_LIMIT read 0x0101 after
       its write got ERROR), and a core reset shorter than an hclk period
       at hclk 100 MHz left the access waiting until hresetn.
     - high
     - The four-phase handshake (F6).
     - parts 1 to 4 of the race; ``make race-before`` fails them on the
       level copy
   * - K2
     - A core reset that comes while the echo of the last flag is still
       high would raise its flag at once, so the core could lower it on
       the old echo.
     - medium
     - The flag is raised only while the echo is low, and a reset that
       comes earlier waits in a pending bit.
     - part 5 of the race fails (a hang) on a copy without the re-raise of
       the pending flag. A copy that raises the flag in every reset passed
       all 1,024 points of part 5: with hclk no faster than core_clk its
       early fall leaves the view low for one hclk cycle, too short for a
       request. The pending bit is therefore not seen at the ports at the
       tested clocks.
   * - K3
     - The flag, its view and their echo form a loop with no reset of its
       own, so in four-state simulation it stays unknown at power-up.
     - low
     - The view's second stage is cleared by the hclk reset, and the
       documents require both resets at power-up. In silicon the loop
       settles within one handshake from any state.
     - the four-state reset simulation (``make reset-x``), with the resets
       released in either order
   * - K4
     - An hclk reset during a core reset handshake must end it, or the first
       access after hresetn would wait for a round trip and meet ERROR.
     - medium
     - A mark of the hclk reset crosses to the core. Sampled from the third
       core_clk edge after the core leaves reset, it ends the handshake, and
       while it is seen the core accepts no request, so a request that the
       hclk reset cut is not accepted late.
     - ``+test=reset_core``'s first-cycle checks with both resets, core
       released before, with and after hresetn
   * - K5
     - Gating the core's accept with the hclk reset mark changes the outcome
       of a request raised just before edge A in a window of about one
       core_clk cycle: it is now dropped where it could be performed.
     - low
     - Both outcomes were possible before, by the same race of two
       synchronizers, and the rex_engine interface (section 7.1) gives
       both.
     - ``+test=reset_hclk``
   * - K6
     - The view's synchronizer has the hclk reset gate between its stages,
       so the project's own check of first stages (scan:synchronizers)
       does not count it.
     - low
     - Sign-off's crossing check judges it, with hresetn as a reset that
       may gate a synchronizer.
     - sign-off's crossings check
   * - K7
     - The ERROR window after core_rst_n rises is longer after a short reset
       with a slow hclk, by the round trip of the flag.
     - low
     - The documents give the window as two hclk edges after the flag falls,
       at most eight hclk cycles at the rated clocks.
     - the race sweeps retry reads while ERROR; the latest ERROR seen was
       4.34 hclk cycles after core_rst_n rose

The handshake is not proved formally. Its evidence is the sweeps of the
bench at hclk 2.5, 2.55, 2.6, 6.67 and 10 ns with core_clk at 1.25 ns, and no
ratio with hclk faster than core_clk was run.

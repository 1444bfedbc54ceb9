.. ==========================================================================
.. r03_verification.rst
.. Bench, mutant and coverage runs on the RTL
.. ==========================================================================

==============================
R03 Verification of the RTL
==============================

1. Runs
=======

At commit 654e6dd with LANES 3 the sign-off command ran
``--only lock,design,bench``, ``--only mutants`` and ``--only coverage``, and
``make bench`` ran the twelve runs in Verilator. The mutant run was repeated
by ``make ci`` on a clean clone of commit 4229d29 with the same result.

2. Results
==========

The results are below.

======================= =========================================
Check                   Result
======================= =========================================
lock, design, bench     PASS, 16 of 16 bench items
Mutants, all            27 of 30 caught, 1 proved equivalent
Mutants, control        17 of 20 caught
Coverage                99.5 % of lines, 99.2 % of branches
Four-state reset        PASS for both resets, core alone, hclk alone
======================= =========================================

The bench figures are below.

==================================== ======== ====================
Figure                               Value    Bound in the bench
==================================== ======== ====================
scan_bytes_per_kcycle (3 lanes)      2,936    2,850 (950 per lane)
intake_bytes_per_kcycle              3,974    3,800
one_bank_bytes_per_kcycle            989      none
long_tagged_bytes_per_kcycle         1,970    none
==================================== ======== ====================

3. First mutant run and its fixes
=================================

The first run at commit e33ee69 caught 24 of 30. The survivors led to three
kinds of test. The workload and intake runs now fail below the
specification's rates, which caught a lane mutant that cost 85 steps per
lane. A second read-back of the rule table and the class map with every bit
inverted caught a stuck stored class. A generated ``banks`` case of 220 jobs
on rules spanning one to eight banks, run inside ``+test=starvation``, caught
two bank-reservation mutants of the dispatcher.

4. Survivors
============

The survivors of the last run are listed below with what they change at the
ports. None is answered by a change of the design.

======= ================================= ===================================
Mutant  Change                            Effect at the ports
======= ================================= ===================================
1       lane prefetch term ``forward``    one unused class word fetched at the
        stuck at 1                        end of a reverse pass; no run shows a
                                          difference
5       class port round-robin term       arbitration order only; the
        stuck at 0                        workload figure stays at 2,936
25, 103 lane ``ready`` term inverted      the reverse pass can lose one step
                                          slot per matched job, a few cycles
                                          a run, inside the rate margin
93      window port ``!write`` stuck at 1 a table read of the window happens
                                          only while idle, when intake cannot
                                          write; equivalent on reachable
                                          states, but the proof timed out
107     JOB_COUNT bit 29 stuck at 0       needs 2^29 records
======= ================================= ===================================

Mutants 1, 5, 25 and 103 change timing only. A bench check that could see
them would need cycle counts tighter than the specification states, so they
stay as listed weaknesses of the bench.

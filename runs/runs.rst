.. ==========================================================================
.. runs.rst
.. Table of the implementation runs
.. ==========================================================================

======
Runs
======

Each run that decided something has its own record. Slack figures are at SS
in func unless a column says otherwise; R07's, R08's and R12's to R19's
are sign-off's, R13's and R14's are those of ECO 1's layout, R15's and
R16's those of ECO 2's, and R18's and R19's those of ECO 3's. A dash marks a
stage the run did not reach. The DRC column counts router violations, and
for R07, R08 and R12 to R19 the judged markers of sign-off's DRC deck (the
router left none).

===== ========= ============ ========== ========= ========= ========== ===== =============
Run   Commit    Stage        WNS (ps)   TNS (ps)  Hold (ps) Overflow   DRC   Cell area
===== ========= ============ ========== ========= ========= ========== ===== =============
R01   e33ee69   synthesis    --         --        --        --         --    18,874 um2
                                                                             (LANES 4)
R02   b31fae1   placement    +72.5      0         --        --         --    17,988 um2
                                                                             synthesized
R04   trial     clock tree   +29.4      0         -77.8 SS  --         --    four-lane
                                                  -52.8 FF                   placement
R05   ce42eaa   clock tree   +46.1      0         +24.2 SS  36 gcells  --    9,610 hold
                                                  +13.5 FF  (stopped)        buffers
R06   e32d2d6   route        +23.7 at   0         +24.3 SS  0          0     2,138 hold
                (final       global                         buffers at
                stopped)     route                +10.0 FF                   the tree
R07   47fdc68   sign-off     +26.6      0         +20.9 SS  0          181   10,580 um2
                (ECO at      after the            +5.0 FF                    placed cells
                415efae)     ECO
R08   8fcb6a0   sign-off     +53.4      0         +23.3 SS  0          0     10,693 um2
                (ECO at      after the            +5.8 FF                    placed cells
                e5844ea)     ECO
R09   be9aac3   final        +51.8      0         +8.6 SS   0          0     trial of the
                (stopped)    report               -0.2 FF                    clock tree
R10   f1db500   sign-off     as R08     0         as R08    0          0     clean rebuild
                                                                             of release 1.0
R11   trials    route        +61.3 at   0         +10.1 FF  0          0     G2 of five
      on R08's  (G2, G5)     global                                          layer plans
      tree                   route (G2)
R12   86327c4   sign-off     +76.6      0         +21.7 SS  0          0     10,692 um2
                             after the            +7.2 FF                    placed cells
                             ECO
R13   4e8a216   sign-off of  +76.7      0         +21.2 SS  0          0     10,721 um2;
                ECO 1                             +5.0 FF                    225 cells
                                                                             added
R14   3c08b15   sign-off of  +77.3      0         +21.7 SS  0          0     10,721 um2;
                both                              +4.5 FF                    223 cells
                layouts                                                      added
R15   8a7c539   sign-off of  +77.3      0         +21.7 SS  0          0     10,721 um2;
      to        ECO 2                             +4.4 FF                    0 cells
      67562c0   (record                                                      added, 26
                open)                                                        nets rerouted
R16   67562c0   sign-off of  +77.3      0         +21.7 SS  0          0     10,721 um2;
                three                             +4.4 FF                    0 cells
                layouts                                                      added, 26
                                                                             nets rerouted
R18   e4ba9d3   sign-off of  +77.3      0         +21.7 SS  0          0     10,721 um2;
      to        ECO 3                             +4.4 FF                    0 cells
      0b5877c   (record                                                      added, 5
                open)                                                        nets rerouted
R19   e584c32   sign-off of  +77.3      0         +21.7 SS  0          0     10,721 um2;
                four                              +4.4 FF                    0 cells
                layouts                                                      added, 5
                                                                             nets rerouted
R20   65cef04   final        +67.5      0         +0.6 FF   0          0     kit clock R;
                (stopped)                                                    390.7 ps
                                                                             insertion
R21   33ec01f   sign-off     +75.1      0         +6.2 FF   0          0     slew fail,
                                                                             27 passed
R22   3d0085d   sign-off     +80.9      0         +6.0      0          0     PASS, 28
      to                                                                     checks
      1b5446d
R23   71d76df   sign-off     +80.9      0         +6.0      0          0     PASS, 28
                (empty                                                       checks;
                build)                                                       repeats R22
===== ========= ============ ========== ========= ========= ========== ===== =============

R17 repeated release 1.3's ``make signoff`` from a fresh clone of dc0136a on
a replaced machine (Debian 13), with an empty build folder and an empty
HOME, at eight threads, in 2 h 32 min. It ended as R16 did: SIGNOFF PASS
rex_engine 28, rex_engine_eco1 29 and rex_engine_eco2 29; own checks 14
passed and wire_correlation failed at 48.4 %; reset_term +1.9 ps and
+1.4 ps. The sign-off rewrote runs/signoff.csv with no change to any
figure. R16's DEFs were not at hand, so the DEFs were not compared line for
line.

R23 rebuilt release 1.5 on a replaced machine from a fresh clone of
71d76df, with an empty build folder and an empty HOME, at eight threads:
``make eco`` in 2 h 42 min, ``make signoff`` in 1 h 2 min and ``make
handoff``. Every stage figure of R21's record and every ECO figure of R22's
came out the same, sign-off ended SIGNOFF PASS with 28 checks and rewrote
runs/signoff.csv with no change to any figure, and the own checks gave R22's
figures. R22's DEFs were not at hand, so the DEFs were not compared line
for line.

R19 built releases 1.1 to 1.4 in a fresh clone, with an empty build folder
and an empty HOME, at eight threads. Two of its four sign-offs were killed
for want of memory inside ``make signoff`` and passed when run again in the
same clone (runs/r19_release_1_4.rst, section 3). The DEFs of all four
layouts equal R18's past their headers.

.. ==========================================================================
.. r11_routing_trials.rst
.. Routing and layer-value trials against the wire-delay correlation
.. ==========================================================================

==========================================
R11 Routing and layer-value trials
==========================================

1. Runs
=======

Every trial started from the clock-tree database of run R08 (commit
8fcb6a0) and ran the flow's global route stage, with its repair, at four
threads, with the settings below in place of the flow's. Two went on
through detailed route, also at four threads, with the router writing its
guide coverage. The wire-delay figure of a trial is that of
scripts/wire_correlation.tcl on its routed database, against the script's
own extraction with the kit's rules and cut resistance; on R08's layout
that basis gives 47.4 %, the same as sign-off's extraction (the 43.4 % of
the release 1.0 record was against the flow's own SPEF, whose cuts carried
the flow's 1.11 times the kit's resistance, correlation record, section 1).

===== ============================================== ================================
Trial Settings                                       Cause it aims at
===== ============================================== ================================
G1    ENABLE_RESISTANCE_AWARE = 1                    long nets on the resistive
                                                     layers
G2    layer adjustments M2 0.60, M3 0.50, M4 0.30,   the router's vias and its moves
      M5 to M7 0.10 (the flow's: 0.30, 0.25, 0.25,   from the guides' layers
      0.25, 0.20, 0.20)
G3    global_route -use_cugr                         the router's vias (CUGR's own
                                                     layer assignment)
G4    G2 with M2 0.70, M3 0.60, M4 0.35, and         as G2, further
      ENABLE_RESISTANCE_AWARE = 1
G5    layer adjustments M2 0.50, M3 0.15, M4 0.15,   the capacitance of wires on M5
      M5 to M7 0.50                                  to M7 (long nets kept on M3
                                                     and M4)
===== ============================================== ================================

2. Global route
===============

Demand is in the global router's track units, out of each layer's
resources before the adjustments; slack is the stage's own after its
repair, on the calibrated global-route estimate. Guide figures count the
guides of the nets over 50 um (scratch count from route.guide: box length
less one gcell, a via where boxes of adjacent layers overlap).

===================== ========== ========== ========== ========== ==========
Figure                R08        G1         G2         G4         G5
===================== ========== ========== ========== ========== ==========
Demand M2             262,604    258,430    159,760    119,745    213,568
Demand M3             328,338    317,225    258,129    207,648    371,218
Demand M4             220,222    211,476    261,836    255,866    288,593
Demand M5             101,371    85,714     164,762    194,626    77,804
Demand M6             101,374    114,163    158,776    204,958    79,468
Demand M7             9,883      35,184     27,572     58,375     14,148
Overflow              0          0          0          0          0
Wire, um              737,391    735,665    743,732    751,573    751,714
Setup WNS, SS         +50.8 ps   +32.9 ps   +61.3 ps   +45.6 ps   +61.4 ps
Hold WNS, FF          +10.1 ps   +10.0 ps   +10.1 ps   +10.1 ps   +7.2 ps
Guide M2 wire, long   35,733     36,206     16,965     11,271     27,766
Guide M5 to M7, long  70,937     71,251     113,396    137,675    61,964
Guide V2 / V3 / V4    45,624 /   45,539 /   44,304 /   43,913 /   46,467 /
                      16,437 /   15,912 /   27,554 /   33,197 /   22,712 /
                      5,337      5,414      11,891     17,207     4,615
===================== ========== ========== ========== ========== ==========

G3 stopped: CUGR reported 2,350 of wire overflow, and the repair after
global route then failed with RSZ-0074 (the routes of net10684 reached 30
of its 31 pins). G1 moved little wire off M2 and M3 and lost 18 ps of
setup. G4 left the most wire on M5 to M7 but needed extra rip-up rounds and
lost 5 ps of setup against R08. G2 and G5 went on to detailed route.

3. Detailed route
=================

===================================== ============ ============ ============
Figure                                R08          G2           G5
===================================== ============ ============ ============
Violations after each iteration       30,422,      14,213,      20,842,
                                      4,803 ...    2,487,       4,883 ...
                                      0 (8)        1,715, 29,   0 (8)
                                                   1, 1, 0 (7)
Wire, um                              600,717      599,276      612,465
Wire M2 / M3 / M4, um                 120,536 /    85,106 /     107,654 /
                                      199,009 /    157,817 /    219,716 /
                                      156,635      158,463      181,573
Wire M5 / M6 / M7, um                 60,244 /     92,893 /     48,641 /
                                      58,676 /     89,505 /     47,074 /
                                      5,613        15,489       7,804
Vias                                  902,791      853,871      904,006
Long nets: routed/guide vias, median  1.93         1.47         1.92
Long nets: routed/guide length        1.029        1.020        1.028
Wire delay within 10 %                47.4 %       47.0 %       45.4 %
                                      (2,933)      (2,924)      (3,025)
===================================== ============ ============ ============

G2's router kept the guides' layers: on the long nets it routed 17,868 um on
M2 against 17,969 um of guide, where R08 routed 29,144 um against 37,108.
Its guide coverage (5_route_guide_coverage.csv) gave the share of each
layer's routed wire inside the guides, averaged over the long nets: M2
90.2 %, M3 90.7 %, M4 90.0 %, M5 80.8 %, M6 92.0 %, M7 65.1 %; 26.4 % of
the long nets had 90 % or more on every layer they use. R08's router wrote
no coverage.

G5 routed 2 % more wire than R08 with as many vias, and its long nets again
made 1.92 vias for each guide via. With more wire on M3 and M4, the nets
mostly on those layers came 48.9 % within 10 %, against 54.0 % on R08, and
the figure fell to 45.4 %; its guide coverage on the long nets was M2
82.9 %, M3 90.8 %, M4 83.0 %, M5 44.9 %, M6 60.5 %, M7 76.2 %.

4. Layer values
===============

Each set below was judged by wire_correlation.tcl on a routed database and
its extraction, before any new route. The values come from the split
(correlation record, section 2): the extraction's R per layer, the kit's
cut resistance times the routed over guide vias of each cut layer
(R08: V2 2.52, V3 3.49, V4 2.64; G2: V2 2.07, V3 1.86, V4 1.53), and C per
layer fitted by least squares to the extracted C of the long nets.

=================================================== ========== ==========
Values                                              R08        G2
=================================================== ========== ==========
Flow's set-up values                                47.4 %     47.0 %
Extraction R, cuts times routed/guide vias          39.0 %     39.5 %
Same, R and C also times routed/guide length        35.7 %     --
Extraction R, cuts times routed/guide, fitted C     --         37.9 %
Flow's R and cuts, fitted C                         --         46.5 %
=================================================== ========== ==========

None came above the flow's values, so the set-up values stay. The
placement estimate read 0.943 of the extracted R and 0.971 of the C of
R08's signal nets (medians over nets of 2 fF or more), and 1.098 and 1.007
on G2's routing; clock nets read 0.695 and 0.701 of their R on the two. The
placement factors stay as they are, since the CTS margin and the
CTS-to-route drop rest on them, and the release run measures the drop
again.

5. What it decided
==================

G5 is the third attempt at a different cause to miss 95 %. G2 goes into
the flow (commit 3508366): it moves the long nets to M4 to M7,
its guides hold the router's layers, it routes with 5.4 % fewer vias and
converges sooner, and its setup at global route is 10 ps better. The
wire-delay figure does not move with it, because the spread comes from the
extracted C per um of each net, not from the vias (correlation record,
section 2).

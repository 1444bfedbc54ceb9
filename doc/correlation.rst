.. ==========================================================================
.. correlation.rst
.. Wire estimates of the flow against extraction
.. ==========================================================================

===================
Correlation record
===================

1. Method
=========

The flow estimates wires from layer R and C before routing, and sign-off
extracts them with the kit's rules (rcx_patterns.rules) after it. Two figures
measure how far apart the two are. The wire-delay figure
(scripts/wire_correlation.tcl) takes every signal net longer than 50 um on
the final layout and compares the delay from its driver to its latest load,
estimated on the router's own guides, with the same delay on the extracted
SPEF. The target is 95 % of the nets within 10 %. Both sides use one
session, the same Liberty views, delay calculator and derates, and coupling
capacitance grounded at its full value. The slack-drop figure
(scripts/cts_route_slack.tcl) takes the 500 worst setup endpoints at CTS,
timed on the placement estimate, and their slack on the extracted layout.
The drop must stay within the setup margin that repair keeps at CTS.

2. Fitted values
================

flow/setup.tcl writes the values below (build/setup/layer_rc.tcl), beside the
kit's setRC values and the extraction rules' values for a wire with one
neighbour at minimum spacing. R is in ohm/um, C in fF/um.

===== ======= ====== ======== ======= ====== ========
Layer Kit R   Rules  Flow R   Kit C   Rules  Flow C
              R                       C
===== ======= ====== ======== ======= ====== ========
M2    46.2    29.7   51.3     0.185   0.135  0.185
M3    36.3    31.3   40.3     0.154   0.141  0.154
M4    20.3    18.0   22.5     0.189   0.166  0.189
M5    19.3    19.0   21.4     0.172   0.167  0.172
M6    11.9    11.9   13.2     0.176   0.156  0.176
M7    12.5    12.5   13.9     0.147   0.172  0.172
===== ======= ====== ======== ======= ====== ========

Via resistance is the kit's times 1.11 (19.1 ohm for V1 to V3). The
placement estimate takes the mean of the layers: signal wires R 42.3 and
36.8 ohm/um (horizontal and vertical) with C 0.196 and 0.178 fF/um, clock
wires R 24.2 and 32.5 ohm/um with the layers' own C.

3. How the values were found
============================

Each fit was judged on the routed database of run R07 and its extraction
before any new route.

The extracted resistance of the long nets of R07 equals the rules'
resistance per layer at routed length, and a cut adds 17.7 ohm (V1 to V3),
12.2 ohm (V4, V5) or 8.5 ohm (V6). Vias are 43 % of a long net's resistance
at the median, since the router leaves 0.56 V2 cuts per um of routed wire.
The extracted capacitance per um of routed length, fitted by least squares
over the 2,543 long nets of R07, is 0.180 (M2), 0.169 (M3), 0.197 (M4),
0.152 (M5), 0.169 (M6) and 0.148 fF/um (M7). These lie near the kit's values
and above the rules' one-neighbour values.

The attempts are listed below, with the share of R07's 2,865 nets over
50 um whose estimate falls within 10 %.

======================================================== ==========
Layer R and C                                            Within 10 %
======================================================== ==========
Larger of kit and rules, as in run R07                   37.0 %
Rules' C at the track occupancy of R07's global route    4.2 %
(M2 40 %, M3 34 %, M4 30 %, M5 13 %, M6 14 %, M7 1.3 %)
C fitted to R07's extraction, via R folded into layer R  23.9 %
Larger of kit and rules, R and via R times 1.11          46.5 %
======================================================== ==========

The occupancy model takes the rules' coupling to the nearest neighbour on
each side, each track taken with the layer's occupancy, between full layers
above and below. It gives 0.078 to 0.130 fF/um, well below what this
block's extraction finds, since the extraction also counts crossing wires,
pins and rails. Folding the vias into the layer R raised every estimate, as
the estimate counts the vias of its own guides already. The last row scales
R by the median ratio of extracted to estimated delay of R07 (0.90), and is
the flow's setting.

On R07, estimated over extracted delay spread from 0.67 to 1.27 between the
5th and the 95th percentile, and no single scale brings more than 46.9 % of
the nets within 10 %. The spread comes from nets whose routed path differs
from their guides (detours, pin access and the vias the router adds), which
no per-layer value can follow. The 95 % target is therefore not met, and the
item stands in signoff/pending with the best figure.

The placement estimate read 0.62 of the extracted net resistance and 0.93 of
the capacitance on R07's signal nets (medians over nets of 2 fF or more),
and 0.49 and 1.06 on its clock nets, because it sees no vias or detours.
Its factors (section 2) are the inverse ratios, with clock C left at the
layers' value. With the kit's clock values, the latest core_clk sink of R07
read 321.6 ps at placement and 353.8 ps extracted.

4. Results of the release run
=============================

On the ECO's layout of run R08, built with the values of section 2, 43.4 %
of the 2,933 nets over 50 um have their estimate within 10 % of the
extracted wire delay, against 37.0 % on R07. The ratio of estimated to
extracted delay is spread as below.

=================== ======
Estimated/extracted Nets
=================== ======
below 0.7           127
0.7 to 0.8          281
0.8 to 0.9          640
0.9 to 1.0          745
1.0 to 1.1          527
1.1 to 1.2          267
1.2 to 1.3          142
1.3 and above       204
=================== ======

The median ratio is 0.956, and the 5th and 95th percentiles are 0.71 and
1.35. The share within 10 % is 42.5 % for nets of 50 to 75 um (1,677 nets),
44.3 % from 75 to 100 um, 44.8 % from 100 to 150 um and 50.0 % above
(24 nets). No single scale of R08's estimate brings more than 46.5 % within
10 %.

The drop of the 500 worst setup endpoints from CTS, on the calibrated
placement estimate, to the extracted layout is given below.

================== ==========
Point              Drop
================== ==========
Median             -28.9 ps
90th percentile    10.3 ps
99th percentile    27.5 ps
Worst              33.3 ps
================== ==========

The worst endpoints are res_data registers of the result unit and request
registers of the dispatch unit. Their capture clock arrived about 30 ps
earlier on the extraction, and their data wire delay grew by up to 27 ps,
while the cells of their paths are those of CTS. The CTS margin of 40 ps
covers the distribution (specification, section 13.6), and the check passes.

5. Open
=======

The wire-delay target stays open in signoff/pending at 43.4 %. What limits
it is the difference between a net's guides and its routed path, which a
per-layer estimate cannot follow. The clock tree is balanced on the
placement estimate, which reads the trunk at about twice its extracted RC;
on R08 it read the latest sink 34 ps later than the extraction, so the
insertion limit is met with room that the estimate does not show.

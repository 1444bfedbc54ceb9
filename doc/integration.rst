.. ==========================================================================
.. integration.rst
.. Datasheet for chip integration of rex_engine
.. ==========================================================================

=====================================
rex_engine integration datasheet
=====================================

1. Design
=========

rex_engine is delivered as one hardened block with one level, placed and
signed off flat in ASAP7, for sixteen placements on the coprocessor. The
chip sees it through the views that ``make handoff`` writes from the timing
ECO's routed database into ``build/handoff``. Release 1.5 is laid out from
the sources by runs R21 (the stages up to the routed database) and R22 (the
timing ECO and sign-off, SIGNOFF PASS). Run R23 rebuilt it from an empty
build folder and repeated R22's layout, and the figures below are R23's
unless a section names another run. Section 5 gives the chip's rules for
the two resets.

The views are listed below.

=========================== ================================================
File                        Contents
=========================== ================================================
rex_engine.gds              layout with filler cells, as the ECO wrote it
rex_engine.lef              abstract with pins, supply pins and obstructions
rex_engine_<corner>.lib     timing model of each corner (section 8)
rex_engine.v                netlist of the final layout, no supply pins
rex_engine_pg.v             the same netlist with VDD and VSS connections
rex_engine_<ss|ff|tt>.spef  extracted parasitics of each corner
rex_engine_func.sdc         mission mode constraints
rex_engine_shift.sdc        scan shift constraints
rex_engine_scan_order.txt   chain, position and polarity of every scan flop
                            (section 6)
=========================== ================================================

The last step of ``make handoff`` reads every view back into OpenROAD and
fails the target if a view is missing, does not load or lacks a port. It
compares the LEF's pins, layers and outline with the database, links both
netlists against the kit's views, reads each corner's Liberty and SPEF with
the netlist, and requires an arc or a check against a clock for every port
that has a timed path in the netlist. It also reads the GDS with KLayout and
checks its top cell against the LEF outline, and checks the scan order file
against the layout's chains. All eight checks passed on the layouts of runs
R22 and R23.

2. Outline and pins
===================

The outline of run R23 is given below. The die origin is at (0, 0). It is
0.594 um narrower than that of releases 1.1 to 1.4 (221.022 um), so the
east edge and its pins lie 0.594 um further west.

=================== ================================================
Item                Value
=================== ================================================
Die                 220.428 x 169.560 um
Core                218.268 x 167.400 um, 1.08 um inside the die
Signal layers       M1 to M7
Block supply mesh   M8 and M9 straps
Obstructions        whole outline on M1 to M8
Open to the chip    M9 between the supply pins, and every layer above
=================== ================================================

The signal pins of run R23 are placed as below. Every pin is 24 nm wide on a
192 nm pitch along its edge, and coordinates are pin centres.

============================== ====== ===== ===== ==========================
Pins                           Edge   Layer Count Position along the edge
============================== ====== ===== ===== ==========================
job\_ (prefilter)              west   M4    68    y 69.564 to 82.428 um
res\_ (flow manager)           east   M4    67    y 102.204 to 114.876 um
core_clk                       south  M5    1     x 19.068 um
core_rst_n                     south  M5    1     x 19.260 um
hclk                           south  M5    1     x 19.452 um
hresetn                        south  M5    1     x 19.644 um
ahb\_ (fabric)                 south  M5    90    x 19.836 to 36.924 um
scan_en, test_mode             south  M5    2     x 48.636 and 48.828 um
scan_in, scan_out, interleaved south  M5    16    x 49.020 to 51.900 um
============================== ====== ===== ===== ==========================

The LEF's pins are checked against the database on every ``make handoff``.
``8_handoff_pins.rpt`` in the ECO's report folder lists every pin with its
edge, layer and centre.

3. Clocks
=========

The block has two clocks, asynchronous to each other. Each is defined at its
pin with the periods and uncertainties below, which the SDC of each mode
carries.

========= =========== ============ ============== =============
Clock     func period shift period Setup, hold    Domain
                                   uncertainty
========= =========== ============ ============== =============
core_clk  1,250 ps    10,000 ps    35 ps, 8 ps    engine
hclk      2,500 ps    10,000 ps    75 ps, 8 ps    AHB-Lite slave
========= =========== ============ ============== =============

The clock arrival at every sink of run R23 is given below, SRAM clock pins
included, from an ideal edge at the block's pin, on the extracted
parasitics with the SDC's derates. Earliest is the least early arrival,
latest the greatest late arrival, mean the average over the sinks of the
midpoint of early and late, and skew the spread of the late arrivals.

========= ====== ====== ========= ======== ======== ========
Clock     Corner Sinks  Earliest  Latest   Mean     Skew
========= ====== ====== ========= ======== ======== ========
core_clk  SS     12,031 236.1 ps  328.7 ps 277.7 ps 58.3 ps
core_clk  TT     12,031 188.4 ps  258.5 ps 220.7 ps 38.5 ps
core_clk  FF     12,031 162.8 ps  229.2 ps 191.4 ps 42.1 ps
hclk      SS     96     37.8 ps   48.7 ps  43.3 ps  3.8 ps
hclk      TT     96     29.6 ps   39.0 ps  34.4 ps  4.0 ps
hclk      FF     96     25.5 ps   34.1 ps  30.0 ps  4.2 ps
========= ====== ====== ========= ======== ======== ========

The core_clk tree is held to 350 ps of insertion at SS with at most 80 ps of
skew. The project's clock tree check counts the SDC's BUFx2 driver on the
clock pin, which adds about 15 ps, so run R23 stands at 344.0 ps there, with
58.3 ps of skew. ``make handoff`` writes the
figures above to ``8_handoff_clocks_<ss|ff|tt>.rpt`` in the ECO's report
folder. The Liberty views carry the tree as
minimum and maximum clock tree paths of each clock pin.

The sixteen engines have the same tree, so the coprocessor's spine reaches
their core_clk pins with equal latency and needs no per-engine offset. The
port budgets of section 4 count from the mean arrival at the block's
registers, so the chip must clock the prefilter and the flow manager later
than the block's pin by that mean, which is 291.0 ps at SS and 197.7 ps at FF
on run R23 with the SDC's pin driver (sign-off's count). Note that the mean
moves by 93 ps between the corners, and a neighbour whose tree tracks it by
less takes the difference out of its budget. hclk needs the same for the
fabric, with a mean of 64.2 ps at SS and 39.3 ps at FF. Both clocks run at 100 MHz in scan
shift.

4. Port budgets
===============

Each interface has the budget below outside the block, counted from the mean
clock arrival at the block's registers. The block meets the rest of the
period less the clock uncertainty. The minimum input and output delay is 0,
so a neighbour's data must not change before the clock edge at its
registers, balanced as in section 3.

============== ========= ============ ====================================
Ports          Clock     Budget       What the block assumes
============== ========= ============ ====================================
job\_ inputs   core_clk  500 ps       the prefilter, adjacent on the west
                                      edge, launches them from registers
job_ready      core_clk  500 ps       the prefilter samples it in a
                                      register
res_ready      core_clk  625 ps       the flow manager, across the
                                      coprocessor, launches it from a
                                      register
res\_ outputs  core_clk  625 ps       the flow manager registers
                                      res_valid, res_data and res_last
ahb\_          hclk      1,250 ps     the fabric's AHB-Lite master and
                                      decoder take half the hclk period
scan_in,       core_clk  40 % of the  the scan controller, chains 0 to 6
scan_out                 period
scan_in[7],    hclk      40 % of the  the scan controller, chain 7
scan_out[7]              period
hresetn        hclk      1,250 ps     the fabric's reset controller drives
                                      it from an hclk flop
============== ========= ============ ====================================

Every output is driven from a register or a tie cell through a port buffer,
and no combinational path runs from an input to an output. res_ready and
job_valid reach their registers through a few gates of the stream control,
inside the budgets above. The SDC drives every input with a BUFx2_ASAP7_75t_R
and loads every output with 5 fF.

The setup and hold requirements in the Liberty views of run R23 are given
below for the worst pin of each group, at the clock pin. A positive setup
value is the time before the clock edge at the block's pin by which the data
must be stable, and a positive hold value the time after it for which the
data must stay.

==================== ========= ========= ========= ========= =========
Inputs               Clock     Setup SS  Hold SS   Setup FF  Hold FF
==================== ========= ========= ========= ========= =========
job\_                core_clk  200.6 ps  194.0 ps  106.4 ps  145.3 ps
res_ready            core_clk  170.5 ps  142.0 ps  39.4 ps   132.3 ps
ahb\_                hclk      353.7 ps  -28.7 ps  172.9 ps  -0.3 ps
scan_in[0] to [6]    core_clk  -73.1 ps  172.9 ps  -84.9 ps  139.8 ps
scan_in[7]           hclk      73.5 ps   -45.1 ps  27.8 ps   -8.4 ps
core_rst_n           core_clk  -206.6 ps           -152.7 ps
hresetn              hclk      303.1 ps  -15.6 ps  149.9 ps  0.7 ps
==================== ========= ========= ========= ========= =========

The clock-to-output delays of the same views are given below with a 5 fF
load, for the shortest and the longest pin of each group.

==================== ========= ==================== ====================
Outputs              Clock     SS                   FF
==================== ========= ==================== ====================
job_ready            core_clk  605.7 to 624.1 ps    363.5 to 364.1 ps
res_valid            core_clk  666.4 to 682.5 ps    401.6 to 404.5 ps
res\_                core_clk  394.2 to 682.5 ps    257.0 to 404.5 ps
ahb\_                hclk      156.2 to 182.8 ps    88.1 to 98.9 ps
scan_out[0] to [6]   core_clk  389.9 to 527.2 ps    242.1 to 341.7 ps
scan_out[7]          hclk      180.6 to 182.3 ps    98.6 to 99.2 ps
==================== ========= ==================== ====================

``make handoff`` writes these figures of each corner to
``8_handoff_ports_<ss|ff|tt>.rpt`` in the ECO's report folder.

Eight ports have no arc. scan_en and test_mode are static in each mode,
ahb_htrans[0] is not used by the slave, and res_data[62:58] are tied low,
because those bits are zero in every beat of a record.

5. Resets
=========

core_rst_n passes a two-flop synchronizer in the core domain, so both
assertion and release reach the flops on a core_clk edge. It must be held
low for at least four core_clk cycles with the clock running, and no
minimum in hclk cycles applies, because the AHB slave sees every core reset
through its reset handshake at any ratio of the two clocks (rex_engine
interface, section 7.2). The wire from the pin to its synchronizer is
bounded by one core_clk cycle, and the Liberty views give that bound as a
setup check.

hresetn is a synchronous input of hclk, as the AHB-Lite
bus reset is. The slave enters reset at the first hclk edge that samples
hresetn low and leaves it at the first that samples it high, so a master
may start a transfer in the first cycle after release (rex_engine
interface, section 7.1). The chip must meet the rules below.

- The fabric's reset controller drives hresetn from a flop clocked by hclk,
  with the AHB budget of section 4, so the chip's timing closes hresetn at
  every engine like the ahb\_ inputs, hold included, and its crossing check
  finds hresetn launched by that flop.
- hresetn is held low for at least four hclk cycles, with core_clk at
  400 MHz or more and running.
- Every master on the same hresetn enters reset at the first edge that
  samples it low and treats a transfer cut by the reset as lost.
- Both resets are asserted at power-up.

The resets of the two domains can be asserted and released in any order,
with the outcomes below.

=================== ========================================================
Reset               Outcome
=================== ========================================================
core_rst_n alone    Jobs and records in flight are dropped, the rules are
                    disabled and the registers return to their reset values.
                    job_ready and res_valid are low from the second core_clk
                    edge after the pin falls. Every AHB access gets ERROR
                    from the slave's sight of the reset until its handshake
                    ends, at most eight hclk cycles after the pin rises at
                    the rated clocks, and an access answered ERROR is never
                    performed after the reset.
hresetn alone       The engine goes on scanning. An access that the core has
                    accepted completes there, and the slave
                    answers every transfer with OKAY and ahb_hreadyout
                    high until the first edge that samples hresetn high.
both                Each domain leaves reset on its own clock. The AHB
                    handshakes wait until each side has seen the other's
                    lines low, so no access is performed twice or after a
                    core reset that answered it ERROR.
scan shift          test_mode bypasses the core synchronizer, and the
                    tester holds core_rst_n and hresetn high while the
                    chains shift.
=================== ========================================================

At power-up job_ready and res_valid are undefined until the core domain is
in reset, and the prefilter and the flow manager must ignore them until
then. Software must enable the rules again after a core reset before it sets
CTRL.RUN, as the rex_engine specification gives in section 5.

6. Test
=======

Scan flops replace every functional flop after synthesis, and eight chains
are stitched by location. The chains of run R23 are listed below, from
``scan_chains.txt`` beside the timing ECO's database. Chain n runs from scan_in[n] to
scan_out[n]. ``make handoff`` writes the tester's order file,
``rex_engine_scan_order.txt``, with each flop's chain, position from
scan_in and polarity.

====== ========= ====== ==================
Chain  Clock     Flops  Shifted value
====== ========= ====== ==================
0      core_clk  1,717  inverted
1      core_clk  1,717  inverted
2      core_clk  1,717  inverted
3      core_clk  1,716  as shifted in
4      core_clk  1,717  inverted
5      core_clk  1,717  inverted
6      core_clk  1,717  inverted
7      hclk      96     as shifted in
====== ========= ====== ==================

The SDFH scan flop has only an inverted output, so each stage inverts the
value it shifts, and a chain of odd length delivers the complement of what
entered it. A flop at an odd position holds the complement of the bit that
entered scan_in, so patterns must be built from the order file of the
release, not from an earlier one. The flops behind one clock gate follow each other in their
chain, so that neighbours share their clock path down to the gate.

Shift mode has the settings below, which rex_engine_shift.sdc holds as case
analysis.

============== ===========================================
Signal         Value in shift
============== ===========================================
scan_en        1
test_mode      1
core_rst_n     1
hresetn        1
core_clk, hclk 100 MHz
============== ===========================================

A full load of the longest chain takes 1,717 cycles, 17.2 us at 100 MHz.

7. Supplies and power
=====================

The block is supplied through its M9 straps, which are the LEF's supply
pins. The straps of run R23 are given below. They run the full height of the
core, from y = 1.071 um to 168.489 um.

====== ====== ====== ======= ========= ===========================
Pin    Layer  Straps Width   Pitch     First strap, x
====== ====== ====== ======= ========= ===========================
VDD    M9     10     1.6 um  21.6 um   5.48 to 7.08 um
VSS    M9     11     1.6 um  21.6 um   2.28 to 3.88 um
====== ====== ====== ======= ========= ===========================

The chip connects its own M9 or higher grid to every strap. Its M9 can pass
over the block between the straps, but M8 and below are obstructed.

The block takes 2 % of the supply on each rail as its share of the static
IR drop, counted from its M9 pins, with each 256x64 or 256x32 macro at
1.5 mW and the 256x128 at 2.5 mW. The drop of the chip's grid up to the pins
adds to it, so the chip may take its own static budget less the block's 2 %
share. The figure of run R23 leaves part of the share unused, but the chip
must not count on that margin, because the figure is measured anew on every
run.

The measured figures of run R23 (sign-off's power and IR drop checks) are
given below, at TT (0.70 V, 25 C) with the testbench workload's activity.
They are those of run R22's sign-off record too.

=============================== ===============================
Figure                          Run R23
=============================== ===============================
Power                           63.03 mW
Power in the SRAMs              50.23 mW
Current per rail                about 90 mA
Static IR drop, worse rail      0.94 % (6.6 mV), VDD
=============================== ===============================

8. Timing views
===============

Each Liberty view is written by its own OpenROAD session with only that
corner's views loaded. With both corners in one session the fast view took
the slow clock-to-output delays, which would hide hold misses at the chip.
The views are written in mission mode from rex_engine_func.sdc on the
corner's extracted parasitics, with the driving cells of core_clk and hclk
removed. The model would otherwise count the SDC's BUFx2 driver into every
arc, although the chip drives these pins from its own tree. On run R07 the
driver added 24 to 34 ps to each core_clk clock-to-output arc at SS and 34 to
40 ps to each hclk arc. Chip timing must therefore give each clock pin the
slew of the chip's tree, and no driving cell.

The views have the conditions below, which each file also gives in its
library name, its comment and its default operating conditions.

====== ============================ ======= ===========
Corner File                         Voltage Temperature
====== ============================ ======= ===========
SS     rex_engine_ss_0p63v_100c.lib 0.63 V  100 C
FF     rex_engine_ff_0p77v_0c.lib   0.77 V  0 C
TT     rex_engine_tt_0p70v_25c.lib  0.70 V  25 C
====== ============================ ======= ===========

Each view is built on the kit's LVT, RVT and SLVT cell views of its corner.
SS and FF are the timing corners. The views carry timing only, and the TT
view gives the timing at the corner of the power figures in section 7. The
kit's SRAM views are typical only, so every arc through a macro is an
estimate at SS and FF, and the SDC derates the macros by 10 % where every
other cell takes 5 %. The kit's extraction rules hold a single corner, so the
three SPEF files are one extraction under each corner's name. The SRAM cells
are empty in the GDS, because the kit has no layout for its SRAM views.

The resolved SDC of each mode needs neither REX_MODE nor any script.
Its port delays refer to the clock pin of a register near the mean clock
arrival at both corners, so they apply with the block's netlist and SPEF
loaded. A chip that times the block through its Liberty views does not need
the port delays, because the model holds the block's side of each path.

.. ==========================================================================
.. notes.rst
.. ECO 3: bus reset taken on the first high edge
.. ==========================================================================

=============================================
ECO 3: AHB access after the bus reset served
=============================================

1. Fault
========

Releases 1.0 to 1.3 pass hresetn through a two-flop synchronizer in the hclk
domain (u_hclk_reset_sync), and the slave's state machine leaves reset on
the synchronizer's output. An AHB-Lite fabric releases HRESETn after a rising
edge of HCLK, and a master may put a transfer's address phase into the very
next cycle. The edge that ends that cycle samples hresetn high, but the
synchronizer still holds the slave in reset for that edge and the next one.
The slave therefore ignores the address phase, leaves ahb_hreadyout high,
and the master completes the transfer with OKAY and whatever ahb_hrdata held
before the reset. A write is lost in the same way.

This is finding F20. It breaks two rules: no port may accept a transfer while
the logic behind it is in reset (here the transfer completes), and the
interface specification (section 6) says that an access in the first hclk
cycle after hresetn rises is served normally.

2. Fix
======

2.1 Reset scheme
----------------

The synchronizer is removed from the path. The hclk domain takes hresetn as a
synchronous reset, ``hclk_rst = ~hresetn``, so it leaves reset at the first
hclk edge that samples hresetn high, which is the edge that takes the first
address phase. The slave's registers already reset synchronously, so nothing
else in rex_ahb_slave changes. The core reset keeps its synchronizer, because
the job and result streams have no such rule.

Other fixes were weighed and dropped:

- Holding ahb_hreadyout low until the synchronizer releases the domain would
  serve the access with two wait states, but ahb_hreadyout is then driven
  from the raw pin during reset, against the rule that every output comes
  from a register of its domain.
- Answering ERROR in those cycles, or barring the master from the first
  cycle in the specification, both contradict the AHB-Lite rule that a
  master may start a transfer in the first cycle after release.

2.2 Timing of hresetn
---------------------

hresetn becomes a synchronous input of hclk. It takes the AHB budget of the
interface specification (1,250 ps outside the block, hold from 0 ps at the
mean clock arrival) and keeps its setup and hold checks. The one-cycle
set_max_delay and the hold false path that the released constraints give the
pin are removed. core_rst_n keeps both. In shift mode the tester still holds
hresetn high, and the case analysis stays.

The fabric must therefore drive hresetn from a flop clocked by hclk, as it
drives the bus, and release it within the input budget. The integration
notes (section 5) state this requirement.

2.3 Outcome at each phase
-------------------------

The outcome at each phase of hresetn is given in the rex_engine interface,
section 7.1. In short, the slave enters reset at the first edge that samples
hresetn low, with ahb_hreadyout high and OKAY from that edge, drops an access
whose request was not yet raised, and leaves the core to complete one that
it has accepted. It leaves reset at the first edge that samples hresetn
high and takes the address phase presented in the cycle that ends there.

Two rules of the integration notes (section 5) follow from the change. The
slave now enters reset two edges earlier than before, so every master on
hresetn must enter reset at the same edge and treat a cut transfer as lost.
The first request after the reset can now be raised two edges earlier, so
the acknowledge of an access cut by the reset needs the four-cycle minimum
width of hresetn, with core_clk at 400 MHz or more and running, to reach the
hclk side first. A release between edges is outside the integration rules.

3. Layout change
================

ECO 3 is a metal-only change of ECO 2's final layout. In the released
netlist the slave's reset term is built from test_mode, hresetn and the QN
of the synchronizer's second flop (u_hclk_reset_sync.sync_n), by three cells
placed together at the south edge, 12 um east of the hresetn pin:

===================== ============================================= ===========
Cell                  Function in releases 1.0 to 1.3               Place (um)
===================== ============================================= ===========
_076913_ (NOR2)       ``test_mode & ~hresetn``, from test_mode's     31.4, 1.4
                      inverter and the pin
_076914_ (AOI21)      active-low reset, ``~(~test_mode & ~sync_n |   31.6, 1.9
                      test_mode & ~hresetn)``
_118027_ (AO21)       the same term, active high                    31.3, 2.2
===================== ============================================= ===========

The patched netlist needs ``~hresetn`` on the AO21's output and ``hresetn``
on the AOI21's. Four pins are moved, with no cell added:

===================== ===================================== =====================
Pin                   From                                  To
===================== ===================================== =====================
NOR2 test_mode input  test_mode's inverse                   hresetn past its port
                                                            buffer, so the NOR2
                                                            gives ``~hresetn``
AOI21/A2              sync_n's QN                           the NOR2's output
AO21/A2               sync_n's QN                           the NOR2's output
meta_n/D              hresetn past its port buffer          the AOI21's output,
                                                            which is hresetn
===================== ===================================== =====================

The AOI21 then gives ``~(~test_mode & ~hresetn | ~hresetn) = hresetn`` and
the AO21 ``~hresetn``, whatever test_mode is. Both keep their loads, so the
slave's reset tree is unchanged. Every move is within 4 um, so no tie cell,
with its long wire to the nearest released TIELO 68 um away, is needed, and
ECO 2's spares stay as they are.

The two synchronizer flops and the inverter between them are left without a
functional load. They stay in place as spares, each with its scan input and
output, so chain 7 keeps its length and order. meta_n's D pin could not stay
on the pin's net. That path is the port buffer and a wire, with no hold
repair, and with hresetn timed it held at -6.6 ps at FF on release 1.1's
layout (the development run's record), which a metal-only change cannot
mend. Its D pin therefore takes the AOI21's output, 3.4 um away, which
carries hresetn through the NOR2 and the AOI21. meta_n thus captures the
same value as in releases 1.0 to 1.3, in capture mode too. A first trial
gave meta_n its own inverted QN instead, and sign-off's equivalence check
left the next states of both spares undecided. sync_n keeps the inverter on
its D pin. No input floats. The three cells are marked dont_touch and listed
as spares.

Five nets are touched: test_mode's inverse and sync_n's QN each lose pins,
hresetn past its port buffer loses meta_n/D and gains the NOR2's pin, and
the NOR2's and the AOI21's outputs gain pins.

The flow script finds the cells by structure and checks each net's function
before it moves a pin, times the hresetn paths before routing, routes the
touched nets alone and stops if any other net's wiring changed, as ECO 2's
script does.

4. Verification
===============

The bench of the patched copy drives hresetn from a fabric flop and gives
the master a mode that leaves reset with it, so that its first address phase
falls in the cycle that ends at the first edge that samples hresetn high.
Every access in that cycle fails the run if it ends OKAY with no wait state,
which is the symptom of F20. The checks are folded into two of the twelve
sign-off runs.

=========== ==================================================================
Run         First access after hresetn rises
=========== ==================================================================
reset_hclk  a read or a write after an hclk reset alone with jobs in the
            engine; after an hclk reset that cut a read or a write 1 to 12
            edges after its address phase; and after one that cut a write
            behind a read whose acknowledge is held high by a stopped
            core_clk
reset_core  a read or a write with core_rst_n low over the same cycles,
            rising 4 cycles after, with or 6 cycles before hresetn: ERROR
            while the core is in reset, OKAY from three hclk cycles after,
            and no access performed late
=========== ==================================================================

``make eco3-f20`` runs the same bench on ECO 1's RTL, where both runs must
fail with the F20 symptom. Sign-off proves ECO 3's layout against the
synthesis of the patched sources, times hresetn in func and shift at SS, TT
and FF with the new constraints, and keeps the own checks of ECO 2.

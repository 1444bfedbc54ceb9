.. ==========================================================================
.. r04_cts_trial.rst
.. First clock tree trial on an earlier placement
.. ==========================================================================

==========================
R04 Clock tree trial
==========================

1. Run
======

The clock tree stage (flow/cts.mk, flow/cts_trunk.tcl, flow/post_cts.tcl)
was tried on a copy of an earlier placement of the four-lane RTL, with four
threads. The trunk runs from the south-west core_clk pin to two taps, the
SRAM clock pins are taken off the tree before it is built and hung on the
register tree after it, and POST_CTS_TCL reads the SDC again with
``::clock_tree_built`` set before repair. The stage is not yet wired into the
Makefile, and the placement of run R02 has not been through it.

2. Results
==========

The post-tree report of the trial is below.

.. code-block:: text

    Before repair
      slow   setup WNS     29.4 ps  TNS        0.0 ps
      slow   hold  WNS    -77.8 ps  TNS    -3484.7 ps
      fast   setup WNS    308.0 ps  TNS        0.0 ps
      fast   hold  WNS    -52.8 ps  TNS   -11208.9 ps
    Delay cells in branches         375
    Hold buffers                      0

The SRAM clock pins were reached 349 to 361 ps after the clock edge at the
slow corner, against the 350 ps cap:

.. code-block:: text

    u_bank0.u_macro/clk      360.6
    u_class_ram.u_macro/clk  349.0
    u_window_ram.u_macro/clk 359.1

3. Diagnosis and next step
==========================

Setup holds after the tree, but hold repair added no buffer, so both corners
keep their hold misses, and the insertion to the SRAM clock pins is about
10 ps over the cap. The cause of the empty hold repair was still being
traced when the trial stopped. The next run takes the stage onto the
three-lane placement of R02 once hold repair inserts buffers, and measures
insertion and skew with scripts/clock_tree_check.tcl.

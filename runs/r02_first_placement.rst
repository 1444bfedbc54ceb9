.. ==========================================================================
.. r02_first_placement.rst
.. First floorplan and placement of the full design
.. ==========================================================================

===================================
R02 First floorplan and placement
===================================

1. Run
======

``make place`` at commit b31fae1 (LANES 3), eight threads: synthesis, the
floorplan script, macro placement, taps, the power grid, the scan swap,
global placement with the scan stitch, resizing and detailed placement.
Timing is read at SS in func with ideal clocks, 5 % derates on cells and
wires, 10 % on the macros and 35 ps of setup uncertainty. ``make check`` ran
the floorplan and scan check on the result, and
``scripts/bank_paths.tcl`` read the bank nets.

2. Results
==========

The main figures are below.

================================= ======================================
Item                              Result
================================= ======================================
Synthesized cells                 69,223 (12,073 flops), 17,988 um2
                                  with 8,944 um2 of SRAM
Core                              218.86 x 167.40 um, 1.307:1
Utilization at floorplan          52.01 % (52.44 % with taps)
Placed cells                      66,466, SLVT 10.5 %
Setup worst slack, SS, func       +72.5 ps, TNS 0
core_clk minimum period           1,177 ps (849 MHz)
Scan chains                       1,711 x 6, 1,710, and 97 on hclk
Floorplan and scan check          65 passed, 0 failed
Runtime                           synthesis 5 min, floorplan 5 min,
                                  placement 23 min
================================= ======================================

The worst path runs from res_ready, with its 625 ps budget, through the
result unit's stream control to ``u_result.record_begin[0]``:

.. code-block:: text

    625.00  625.00 ^ input external delay
     44.44  676.41 ^ input152/Y (BUFx2_ASAP7_75t_L)
     60.43  906.18 ^ place7594/Y (BUFx5_ASAP7_75t_L)       fanout 27
    109.79 1027.83 ^ _090136_/Y (AND4x1_ASAP7_75t_SL)      fanout 24
     19.80 1114.21 ^ _102723_/Y (AND2x2_ASAP7_75t_SL)
           1186.74   data required time
             72.51   slack (MET)

The global placer's routability estimate stayed below its target:

.. code-block:: text

    [INFO GPL-0045] Average top 2.0% routing congestion: 0.9249
    [INFO GPL-0046] Average top 5.0% routing congestion: 0.8947
    [INFO GPL-1005] Routability final weighted congestion: 0.9645
    [INFO GPL-1012] Total routability artificial inflation: 0.00 (+0.00%)

A hierarchical synthesis beside the flow's (``make synth-modules``) split the
cells by module as below; it counts 75,440 cells, since the hierarchy blocks
some of the flat run's optimization.

============== ========= ====== ====== ===========
Module         Instances Cells  Flops  Area (um2)
============== ========= ====== ====== ===========
rex_lane       3         12,972 1,395  1,524
rex_cfg        1         11,056 4,066  1,928
rex_dispatch   1         10,598 1,571  1,331
rex_class_map  1         10,317 1,024  1,166
rex_intake     1         8,218  1,781  1,042
rex_xbar       1         6,325  15     547
rex_capture    2         5,934  846    742
rex_result     1         5,892  679    678
rex_backtrack  1         2,810  532    367
rex_ahb_slave  1         704    180    98
others                   583    17     87
============== ========= ====== ====== ===========

3. Bank nets (R13)
==================

The DFA loop's wires are shorter than the review's 160 um, because the
lanes sit in the band between the bank rows.

.. code-block:: text

    bank addr_in nets   64  half-perimeter um: mean 80.4  median 91.9  max 120.8
    bank rd_out  nets  512  half-perimeter um: mean 36.9  median 36.3  max 95.1

The worst paths out of the banks and into them keep at least 267 ps of
slack with ideal clocks:

.. code-block:: text

    u_cfg.rsp_rdata[31]/D                          924.56  266.72 (MET)
    g_lane[0].u_lane.g_context[1].start_offset[1]  913.46  278.64 (MET)
    u_bank3.u_macro/addr_in[6]                     861.19  303.81 (MET)

4. Open
=======

Flat synthesis leaves the combinational cells without module names, so
intake could not be fenced, and its registers settled near the middle of the
core rather than beside the job pins. The flow's own report at detailed
placement reloads the kit's RC settings. No clock tree, routing or IR drop
analysis has run on this placement.

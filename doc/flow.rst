.. ==========================================================================
.. flow.rst
.. ASAP7 block flow: stages, hooks and set-up values
.. ==========================================================================

==================
ASAP7 block flow
==================

1. Design
=========

A block is built by the project's Makefile, which runs OpenROAD-flow-scripts
(ORFS) from $FLOW_HOME one stage at a time with the project's own Tcl hooks.
The flow is split in two. The baseline, which every ASAP7 block reuses
unchanged, is flow/setup.tcl, flow/baseline.mk and the hook scripts in flow/.
The block's own values are in one folder, flow/rex_engine/ for this block,
with one file a stage.

Every stage saves its database under build/flow/results. A stage is run again
when the content of one of its inputs changes, whatever the file dates, since
its stamp under build/flow/stamps holds their checksums. A changed SDC, for
example, reruns synthesis and every stage after it, while a changed routing
setting reruns global route onward. `make signoff` rebuilds every result from
the committed files.

2. Files
========

The files of the flow and their owners are listed below.

============================ =========== ======================================
File                         Owner       Contents
============================ =========== ======================================
flow/setup.tcl               baseline    Don't-use list, Vt list and limit,
                                         layer R and C, stage margins, written
                                         to build/setup by `make setup`
flow/baseline.mk             baseline    Corners, synthesis options, routing
                                         layers, hook scripts, clock tree cells
                                         for delay balance and port buffers
flow/\*.tcl                  baseline    Stage hooks (section 3)
flow/rex_engine/config.mk    block       Name, SDC, SRAM masters, includes
flow/rex_engine/synth.mk     block       Clock period for mapping
flow/rex_engine/floorplan.mk block       Utilization, aspect, margins, halos
flow/rex_engine/pins.tcl     block       Pin plan by side
flow/rex_engine/macros.tcl   block       SRAM placement
flow/rex_engine/place.mk     block       Density, pin spacing, scan chains by
                                         clock, reset ports
flow/rex_engine/cts.mk       block       Trunk clock, tap split, trunk and tree
                                         cells, clustering
flow/rex_engine/route.mk     block       Layer adjustments, route iterations
constraints/rex_engine.sdc   block       Clocks, port budgets and exceptions,
                                         by mode
============================ =========== ======================================

The baseline expects the scan ports to be named scan_en, scan_in[i] and
scan_out[i], with test_mode beside them, and the SRAMs to be the kit's
fakeram masters or views of the same form.

3. Stages
=========

The stages are listed below in order. Each make target runs the ORFS steps
named and saves the database given.

========= ============================ ================================= ====================
Target    Hooks                        Work of the hooks                 Database
========= ============================ ================================= ====================
setup     flow/setup.tcl               Platform settings and layer RC    build/setup
synth     none                         ORFS synthesis at the slow corner 1_synth.odb
floorplan floorplan.tcl, pins.tcl,     Outline from the synthesized      2_floorplan.odb
          macros.tcl, tapcell.tcl,     area, pins, SRAMs, taps, grid,
          pdn.tcl, scan_replace.tcl    scan flops swapped in
place     scan_stitch.tcl,             Chains stitched by location,      3_place.odb
          place_report.tcl             output ports buffered, slack and
                                       Vt report
place-gp  scan_stitch.tcl              Global placement only, for CI     3_3_place_gp.odb
cts       cts_trunk.tcl, post_cts.tcl  Trunk and taps, SRAM clocks,      4_cts.odb
                                       branch balance, repair
grt       route_global.tcl,            Layers and adjustments, slack     5_1_grt.odb
          route_report.tcl             report
route     none                         ORFS detailed route, guide        5_route.odb
                                       coverage, fill cells
final     final_layers.tcl,            Kit's cut resistance, M8 and M9   6_final.odb
          kit_cuts.tcl,                resistance, slack by corner
          final_timing.tcl             from the SPEF
eco       eco.tcl, port_buffers.tcl,   SPEF per corner, clock leaf       eco/6_final.odb
          kit_cuts.tcl                 split, port buffers, slew, setup
                                       and hold repair, every net
                                       routed again, antennas, fill
handoff   handoff.tcl                  Views for chip integration        build/handoff
========= ============================ ================================= ====================

The timing ECO judges data slews at 288 ps, 10 % under sign-off's limit,
because it routes every net again after its repair. A driver over that limit
takes the next stronger cell, and a buffer or inverter instead gives the far
half of its loads to a copy of itself fed from its own input. The step works
down the list of pins over the limit as it was before any split, so a pin
that a split moved to the copy splits the copy's net in turn. On run R22
net11632's 99 loads so ended on five parallel buffers with 50, 25, 12, 6
and 6 loads, where one split would have been enough.

The checks that the flow gives a stage are `make check` (floorplan, pins,
scan and routing layers on the placed database), `make grid-ir` (static drop
of the floorplan's grid), `make signoff-early` and `make signoff`. After
`make signoff`, `make correlation-split` writes the correlation record's
split of the wire-delay error to build/correlation/split.txt.

4. Set-up values
================

flow/setup.tcl writes build/setup/platform.mk and build/setup/layer_rc.tcl
from the kit's files, and the Makefile passes each stage its margins. Every
value that either sets beside the kit's is listed below, with the kit's own.

============================ ============================= =============================
Value                        Kit                           Set-up
============================ ============================= =============================
DONT_USE_CELLS               \*x1p\*, \*xp\*, SDF\*, ICG\* Kit's list, and the flops with
                                                           no scan twin (DFFHQx4,
                                                           DFFLQx4)
ASAP7_USE_VT                 RVT                           LVT RVT SLVT, LVT first for
                                                           flops and clock buffers
SLVT share                   no limit                      32 % of the standard-cell
                                                           instances at most
MIN_CLK_ROUTING_LAYER        M4                            M5
Setup margin, floorplan      0 ps                          60 ps
Setup margin, CTS            0 ps                          40 ps
Setup margin, global route   0 ps                          20 ps
Hold margin, CTS             0 ps                          15 ps
Hold margin, global route    0 ps                          10 ps
Setup and hold margin, ECO   0 ps                          10 ps and 5 ps
Clock pin slew, ECO          none                          55 ps at SS, for sign-off's
                                                           60 ps at TT
Global route adjustments     0.25 on every layer           M2 0.60, M3 0.50, M4 0.30,
                             (fastroute.tcl)               M5 to M7 0.10
Cut R, extraction            database value                setRC.tcl's, restored before
                                                           each extraction
Layer R, global route        setRC.tcl                     Larger of setRC.tcl and the
                                                           extraction rules, times 1.11
Via R, global route          setRC.tcl                     setRC.tcl times 1.11
Layer C, global route        setRC.tcl                     Larger of setRC.tcl and the
                                                           rules' value for one
                                                           neighbour at minimum spacing
Signal R and C, placement    setRC.tcl                     Mean of the layers M2 to M7,
                                                           R times 1.62, C times 1.07,
                                                           each at least setRC.tcl's
Clock R and C, placement     setRC.tcl, R 5.140e-2 and     Mean of the layers M5 to M7,
                             C 1.445e-1 (kohm, fF per um)  R times 2.04: R 2.423e-2 and
                                                           3.246e-2 (H, V), below the
                                                           kit's (a miss), C 1.761e-1
                                                           and 1.719e-1
============================ ============================= =============================

Each value either removes cells or layers from what the kit allows or makes
an estimate more pessimistic, with three exceptions besides the layer
adjustments, which only weigh the layers against each other for the global
router (the correlation record, section 3, gives their reason). The Vt list adds LVT and
SLVT to the kit's RVT, because RVT alone does not close 800 MHz, and the
project's own Vt check holds SLVT to its limit on the final layout. The cut
resistance of the extraction is the kit's own, which the set-up's estimate
values would otherwise replace in the database. The calibration factors come
from the correlation record and are the block's measured figures. A new block
starts from them and measures its own on its first routed database.

The clock wires' placement resistance is below the kit's, which misses the
requirement that the set-up only tightens the kit's values. Run R20 laid the
block out with the kit's value as the floor, and core_clk then reached
390.7 ps of insertion and 94.9 ps of skew at SS on the extraction, against
350 ps and 80 ps. The tree builder buffered the tree for wires twice as slow
as the extraction found them, and the branch balance, which measures on the
same estimate, padded the east tap's register tree with five delay cells in
series. Until the balance measures on the global-route estimate and the
builder's clustering is set for the slower wire, the calibrated value
stays, and a new block that takes the baseline estimates its clock latency
and skew on placement with about half the kit's wire resistance.

5. A new block
==============

A new block copies flow/rex_engine/ under its own name and sets its values
there: name, SDC and SRAM masters in config.mk, outline targets in
floorplan.mk, its pin plan and SRAM placement in pins.tcl and macros.tcl,
its scan chains in place.mk and its trunk clock and tap split in cts.mk. The
Makefile's BLOCK_DIR names the folder. The baseline files stay as they are.

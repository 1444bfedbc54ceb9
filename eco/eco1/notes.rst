.. ==========================================================================
.. notes.rst
.. Functional ECO 1: ERR_COUNT on the released layout
.. ==========================================================================

=================================
ECO 1: the ERR_COUNT register
=================================

1. Change
=========

ECO 1 adds the read-only register ERR_COUNT at offset 0x1C (rex_engine
specification, section 5.3). It counts the result records whose status is 2
to 7, at the edge at which JOB_COUNT counts the record, and a core reset
clears it. A write to it gets ERROR. No port changes, so the LEF, the pins and
the chip's integration stay as they are.

The files of this folder are applied by make to a copy of the sources under
build/eco1/src. The RTL, testbench and model of the project stay as they are,
so that make keeps rebuilding the released layout unchanged.

=================== =========================================================
File                Contents
=================== =========================================================
rtl.patch           rex_result: record_error and error_sent; rex_cfg:
                    err_count, its read at offset 7 and the write refused;
                    rex_engine: the error_sent wire
model.patch         the model's JOB_COUNT and ERR_COUNT, and their self-tests
tb.patch            the testbench's ERR_COUNT checks and the run
                    ``+test=err_count``, which takes the place of
                    ``+test=malformed`` in the copy's run list and runs the
                    malformed case first
rex_eco1_patch.sv   the gate patch that flow/eco1.tcl joins to the layout
=================== =========================================================

The sign-off bench allows twelve runs, and the list already holds twelve. The
malformed case is therefore run as the first part of ``+test=err_count``.

2. Logic
========

The record's error flag is taken from the status field of its first beat
while that beat is on the result stream, so that it always belongs to the
record whose last beat is taken next. error_sent is loaded beside record_sent
when the last beat is taken, and err_count steps on it one edge later, as
job_count steps on record_sent.

A register read loads rsp_rdata from the read mux in the cycle in which the
configuration unit takes the request, in state S_IDLE. The released mux gives
zero at offset 7, so the patch ORs err_count into each bit's next state under
that condition. The write refusal is ORed into rsp_error's next state alike.
Equivalence is proved by sign-off's equiv check between the ECO's layout and
the patched sources' own synthesis.

3. Gate patch
=============

The patched sources' whole resynthesis shares little structure with the
released netlist, because ABC maps the flat design anew. scripts/eco_cones.py
gives each net a key from its cell functions back to flops, ports and
macros. On run R13's netlists, 29,213 of the resynthesis's 56,654 gates have
no twin in the released synthesis, and 5,526 registers see an input whose
key changed, where only 33 change their function. The fan-in cones of the 67
changed and new registers, cut at nets that have a twin, hold 4,025 cells.
The gate patch is therefore written as the change itself. Its inputs are the
QN nets of released flops, the next-state nets of rsp_rdata and rsp_error,
record_sent's next state and the reset's inputs, and it holds the 34 new
flops. It is synthesized with the base settings, to 223 cells.

flow/eco1.tcl then takes these steps on the released routed database:

1. Creates the patch's cells, each flop as its scan twin, with the flops
   named as in the patched synthesis.
2. Joins the patch's inputs to the released nets, and its outputs to the D
   pins of rsp_rdata and rsp_error.
3. Places err_count by job_count, error_sent by record_sent and
   record_error by res_data[63], and each gate at the mean place of its
   nets, then legalizes with every released cell locked. Each new cell keeps
   one free site on either side.
4. Hangs each new flop on the core_clk leaf of the nearest released flop
   whose leaf reaches the clock port through buffers only and sees at most
   40 ps of slew at SS, at most two new sinks on one leaf.
5. Splices the counter and error_sent into chain 2 in front of job_count[0],
   and record_error into chain 6 in front of res_data[63].
6. Repairs slew, capacitance, setup and hold on the new nets only, with every
   released cell and net held.
7. Puts back every released fill cell that no new cell covers.
8. Removes the wires of the nets touched by the patch, routes them
   incrementally, and routes again any net whose pin lost its access point.

The patch takes each released next-state net as an input, so every released
gate keeps its loads, and no gate is left dead to sweep. A new flop hangs
only on a leaf whose far sinks see at most 40 ps of clock slew at SS on the
released parasitics, because a slow leaf that takes new sinks and a new
route can pass sign-off's clock slew limit.

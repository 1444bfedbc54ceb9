.. ==========================================================================
.. interface.rst
.. Port protocols, register behaviour and access conflicts
.. ==========================================================================

============================
rex_engine interface
============================

1. Design
=========

rex_engine has three interfaces: the job stream from the prefilter, the
result stream to the flow manager, and an AHB-Lite slave for tables and
configuration. This document states what is seen at those ports, cycle by
cycle where it matters, and the outcome wherever two requests can meet on one
address or resource. Field layouts, status codes and the register map are
those of the rex_engine specification, sections 3 to 5.

2. Ports
========

The ports are listed below with their timing budgets outside the block.
Budgets count from the mean clock arrival at the block's registers.

=============== ==== ===== ========== ===================================
Port            Dir  Width Clock      Budget outside the block
=============== ==== ===== ========== ===================================
job_valid       in   1     core_clk   500 ps
job_ready       out  1     core_clk   500 ps
job_first       in   1     core_clk   500 ps
job_data        in   64    core_clk   500 ps
job_last        in   1     core_clk   500 ps
res_valid       out  1     core_clk   625 ps
res_ready       in   1     core_clk   625 ps
res_data        out  64    core_clk   625 ps
res_last        out  1     core_clk   625 ps
ahb_*           in   --    hclk       1,250 ps
ahb_hrdata      out  32    hclk       1,250 ps
ahb_hreadyout   out  1     hclk       1,250 ps
ahb_hresp       out  1     hclk       1,250 ps
core_rst_n      in   1     async      held low four core_clk cycles
hresetn         in   1     hclk       1,250 ps, held low four hclk
                                      cycles
scan_en         in   1     static     0 in func, 1 in shift
test_mode       in   1     static     0 in func, 1 in shift
=============== ==== ===== ========== ===================================

Every output is driven from a register of its clock domain. job_ready and
res_valid are each ANDed with the synchronized core reset, which is itself a
register output, so no output changes between edges of its clock.

3. Job stream
=============

3.1 Handshake
-------------

A beat is taken at a core_clk edge where job_valid and job_ready are both
high. job_ready is a register, computed from the state before the edge, and
never from job_valid or job_data in the same cycle. The sender may raise
job_valid at any time and must hold the beat until it is taken. job_ready may
fall while job_valid is low.

3.2 Rates
---------

Intake takes one beat every two cycles in steady state, four bytes a cycle,
and the one-beat buffer takes the next header while the last payload beat of
the previous job is classified. The intake figure of the testbench measures
the rate into empty memories. Once the half-windows are full, job_ready
follows the scan rate.

3.3 Framing
-----------

Outcomes for each framing case are given below. "Dropped" means the beat is
taken and discarded.

=================================================== =========================
Case                                                Outcome
=================================================== =========================
Beat with job_first low while a header is expected  dropped, no record
Header, length 0 or above 512                       BAD_LENGTH record after
                                                    job_last, beats dropped
Header, rule not enabled                            BAD_RULE record after
                                                    job_last, beats dropped
job_last before the stated length                   SHORT record
Stated length reached without job_last              later beats dropped up to
                                                    job_last, LONG record
Header with job_last high and a legal length        SHORT record
job_first high on a payload beat                    ignored, beat is payload.
                                                    The sender must still
                                                    drive job_first low,
                                                    because after a core
                                                    reset such a beat is
                                                    taken as a header.
=================================================== =========================

3.4 Latency
-----------

The latency of a job is the number of core_clk edges from the edge that takes
its header beat to the edge at which res_valid rises with the first beat of
its record. With res_ready high that beat is taken at the next edge. The
latency is exact for a job of a DFA rule with a tag count of zero and a legal
length when the engine is idle as its header is taken (CTRL.RUN and
STATUS.IDLE are 1), job_valid stays high from the header until the beat with
job_last is taken, and res_ready stays high until the record has been taken.
It is then

    N = max(S + 2(F + R + m), ceil(L/4) + 4)

with the terms below.

===== ========================================================================
Term  Value
===== ========================================================================
L     window length in bytes, from the header
F     bytes stepped by the forward pass, p + 1 for the first byte p whose
      entry has stop set, else L
R     bytes stepped by the reverse pass, end - p for the first byte p,
      counting down from end - 1, whose entry has stop set, else end, and 0
      when there is no match
m     1 for a MATCH record, 0 for NO_MATCH
S     start term of the table below, plus one when edge H + S is odd, where
      H is the header edge
===== ========================================================================

The scan term of a MATCH record is one step longer, S + 2(F + R + m + 1),
when end mod 16 is 2, F div 16 is above (end - 1) div 16 and R is 3 or more.
The lane then keeps no class word at the turn, so the reverse pass fetches
the word of byte end - 1 and then the word before it, one fetch at a time,
and the second arrives a step after byte end - 3 needs it.

The scan term of a MATCH record whose S + 2F is at most ceil(L/4) + 7 can
also be one step longer, and two steps longer when the case above applies
too. Intake's class word writes are served before the lanes' fetches on the
class memory and a lane has one fetch at a time, so a fetch held back by a
write can hold back the reverse pass's fetch by a step. Whether it does
depends on the cycles of intake's writes, so this case is a bound, found by
simulation and not proved. N, with the scan term of the first case where it
applies, is exact for every other job of this section.

The first term is the scan. A DFA step takes two cycles, so every byte of
either pass adds two edges, and the turn from the forward to the reverse pass
takes one step. The second term is intake, which classifies four bytes a
cycle, because a record is sent only after the last class word of its job has
been written. With tables built to the specification's table contract, F lies
between end and L, and R between end - start and end.

The start term depends on the window length as given below.

=============== ===============
Window length   Start term S
=============== ===============
1 to 8          12
9 to 12         13
13 to 20        14
21 to 24        15
25 to 512       14
=============== ===============

A job is started on a lane five edges after its header. A window of one beat
has its only class word written by then. A longer window waits for its first
class word, which is written once the second beat has been classified, and
one cycle earlier when that beat carries four bytes or fewer. In a window of 21
to 24 bytes the lane's first class fetch yields one cycle to intake's write
of the second class word.

Edges are even or odd by the cycle parity register, which is cleared while
the core domain is in reset. In the functional mode the domain leaves reset at
the second core_clk edge after core_rst_n rises. That edge is even, and even
and odd edges alternate from there. A job is started in parity 0 whenever a
copy of its rule and a lane context are free there, on the lowest-numbered
free lane, so every job of this section runs on context 0 of its lane. LANES
does not enter the latency.

The latency is the same on lanes 1 and 2. A job whose header directly follows
one or two jobs of four bytes or fewer, on rules whose copies lie in other
banks, is started on lane 1 or lane 2 while they still scan. The formula holds
for it, provided their records have been sent before its own is ready.

Three examples are given below.

========================================= ===== ===== ===== === ===== =====
Job                                       L     F     R     m   H     N
========================================= ===== ===== ===== === ===== =====
No match                                  64    64    0     0   even  142
No match                                  64    64    0     0   odd   143
Match at 0 to 3, stop after byte 3        512   4     3     1   even  132
========================================= ===== ===== ===== === ===== =====

Jobs of rules with tags pass a capture unit after the lane, and backtracking
jobs, malformed headers and SHORT and LONG jobs take other paths, so their
latency is not specified. Neither is that of a job that meets other jobs in
the class memory, the bank reservations or the result stream.

4. Result stream
================

A beat is taken at a core_clk edge where res_valid and res_ready are both
high. Once res_valid is high, res_valid, res_data and res_last hold until the
beat is taken or the core domain enters reset. Records are two to six beats,
the first marked by bit 63, the last by res_last, and their beats are never
interleaved with another record's. res_valid may stay high from the last beat
of one record into the first beat of the next.

5. AHB-Lite slave
=================

5.1 Transfers
-------------

The slave samples an address phase at an hclk edge where ahb_hsel,
ahb_hready and ahb_htrans[1] are high. IDLE and BUSY transfers get a
zero-wait OKAY. A NONSEQ or SEQ transfer is carried to the core domain, and
ahb_hreadyout is low in its data phase until the access completes, about
eight hclk cycles later. An OKAY read returns ahb_hrdata in the cycle in which
ahb_hreadyout rises. An ERROR response is two cycles: ahb_hresp high with
ahb_hreadyout low, then ahb_hresp high with ahb_hreadyout high. Pipelined
address phases are accepted only when the previous transfer completes, as
AHB-Lite requires. Outside its own data phases the slave drives
ahb_hreadyout high and ahb_hresp low.

5.2 Access outcomes
-------------------

The outcome of each access, in the order the checks are made, is listed
below.

============================================== ======== =====================
Access                                         Response Effect
============================================== ======== =====================
Any access while the hclk side sees a core     ERROR    none, or performed
reset (section 7.2)                                     before the reset
Write of a size other than a word              ERROR    none
Write to an address not aligned to 4           ERROR    none
Address outside the map                        ERROR    none
Write to STATUS, JOB_COUNT, SCAN_STEPS, CONFIG ERROR    none
Write to ERR_COUNT                             ERROR    none
Write to an unused register offset (0x20 to    OKAY     none, and a read
0xFC)                                                   returns zero
Write to the window region                     ERROR    none
Table region while RUN is 1 or IDLE is 0       ERROR    none
Read of any size                               OKAY     whole word returned
Write of a register or table word              OKAY     written
============================================== ======== =====================

6. Requests that meet
=====================

Requests that meet on one address or resource have the outcomes below.

========================================== ==================================
Meeting                                    Outcome
========================================== ==================================
Table write while jobs run                 ERROR, nothing written; clear RUN
                                           and wait for IDLE first
Table write while RUN is 0 but a job is    ERROR until IDLE is 1
still in flight
CTRL.RUN cleared during a job's payload    the job is taken to job_last and
                                           completes; the next header waits
Intake write and scan reads of the class   intake is served first; a lane
memory in one cycle                        never reads a word not yet written
Intake write and backtracking read of the  intake is served first
window memory in one cycle
Two jobs with the same flow tag and rule   both get records, in completion
                                           order; the job number tells them
                                           apart
Records of different jobs                  completion order, which is free
Low half of a 64-bit table word written    the staging register keeps the
twice before the high half                 second value
High half written with no low half since   the word takes the staging
reset                                      register's content (zero after a
                                           core reset)
AHB access during a core reset             ERROR; performed at most once,
                                           never after the reset
AHB access during an hclk reset            the core completes an access
                                           already taken; the master's bus
                                           is reset with the slave
Access in the first hclk cycle after       served normally once the core
hresetn rises                              acknowledge has been seen low
Job beat in the first core_clk cycle after taken only when job_ready is high;
core_rst_n rises                           job_ready rises one cycle after
                                           the synchronized reset falls
SCAN_STEPS, JOB_COUNT or ERR_COUNT read    value at the core-side read, modulo
while running                              2^32, which counts every record
                                           whose last beat was taken before
                                           the address phase and none taken
                                           after the response
Counter read by the core at the edge at    the value before the step
which it steps
Core reset while a record is being sent    the record is counted by neither
                                           JOB_COUNT nor ERR_COUNT; both read
                                           zero until records are sent after
                                           CTRL.RUN is set again
========================================== ==================================

7. Resets at the ports
======================

The effect of each reset on the ports is given below.

=============== ======================================= =======================
Reset           Core-side ports                         hclk-side ports
=============== ======================================= =======================
core_rst_n      job_ready and res_valid low from the    every access ERROR
alone           first core_clk edge in reset; jobs and  from the hclk side's
                records in flight dropped; rules        sight of the reset
                disabled; registers to reset values     until its handshake
                                                        ends (section 7.2)
hresetn alone   unchanged, scanning goes on             idle, ahb_hreadyout
                                                        high, OKAY to IDLE
=============== ======================================= =======================

7.1 Bus reset
-------------

hresetn is a synchronous input of hclk. The fabric drives
it from an hclk flop, as it drives the bus, within the budget of section 2,
and holds it low for at least four hclk cycles. The slave enters reset at
the first hclk edge that samples hresetn low and leaves it at the first that
samples it high. Below, edge A is the first hclk edge that samples hresetn
low and edge R the first that samples it high again. The outcome at each
phase is given below.

=============================== =============================================
Phase                           Outcome
=============================== =============================================
Before edge A                   ahb_hreadyout, ahb_hresp and ahb_hrdata keep
                                their values, and an access in progress goes
                                on.
Edge A                          ahb_hreadyout is high and ahb_hresp OKAY. A
                                request raised to the core falls. The core
                                performs an access that it has accepted,
                                once, and an acknowledge that it raises
                                falls once it sees the request low. An
                                access that the core has not accepted by the
                                time it sees the request low or the hclk
                                side in reset is dropped. ahb_hrdata can
                                still take the response of an access whose
                                acknowledge is seen at edge A.
Edge A to edge R                every transfer is ignored, with
                                ahb_hreadyout high and OKAY
Edge R                          the address phase of the cycle that ends at
                                edge R is taken. The access has wait states
                                while the acknowledge of an access cut by the
                                reset is still seen high, and ERROR while the
                                hclk side sees a core reset (section 7.2).
                                Otherwise it is served as in section 5.
hresetn falling between edges   the first edge after the fall may see it
                                either way, flop by flop, so for that cycle
                                each register of the slave holds its reset
                                value or its next value. The following edge
                                is edge A.
=============================== =============================================

Every master on the bus must enter reset at edge A, as AHB-Lite masters do,
and treat a transfer cut by the reset as lost. A master that synchronizes
hresetn on assertion as well can see OKAY for a transfer that the slave has
dropped. hresetn must not rise between edges, because a release that misses
the setup time at some flops can let the state machine leave reset an edge
before ahb_hreadyout and end the first transfer early.

The four cycles let the acknowledge of an access cut by the reset reach the
hclk side before the first request after it is raised. They hold with
core_clk at 400 MHz or more. core_clk must run while hresetn is low and
while an access is in progress, because a core that holds a cut access
across the reset can otherwise answer the first access after it with the
cut access's response.

7.2 Core reset
--------------

The core reset reaches the hclk side through a four-phase handshake. The
core raises a reset flag at the first core_clk edge at which its domain is in
reset. The hclk side's view of the flag rises two hclk edges later, and its
echo reaches the core two core_clk edges after that. The core lowers the flag
at the first edge at which it is out of reset and sees the echo high. The
view falls two hclk edges later, and the core accepts requests again once its
echo has fallen. The outcome at each phase is given below.

=============================== =============================================
Phase                           Outcome
=============================== =============================================
Before the view rises           accesses are served as in section 5. A write
                                that the core accepts before it enters
                                reset is performed, and the reset then
                                restores the registers of the specification,
                                section 5.3, and leaves the tables written.
View high                       an address phase is answered ERROR, and an
                                access in its data phase when the view rises
                                ends with ERROR. The core accepts none of
                                them.
View fallen, echo not yet low   an access is taken and waits until the core
                                accepts its request, or ends with ERROR when
                                the view of a further core reset rises
                                first.
=============================== =============================================

The flag stays up until its echo has come back, so the hclk side sees a core
reset of any length at any ratio of the two clocks. After core_rst_n rises the
view falls two hclk edges after the later of the third core_clk edge and the
echo's arrival. At the rated clocks that is at most eight hclk cycles,
counting one edge lost in each synchronizer, and five after a reset long
enough for the echo to have come back.

A core reset that comes while the echo of the previous flag is still high
raises its flag once that echo has fallen, so every echo answers the flag
raised last. An hclk reset ends the handshake as well, since the hclk side holds no
access after it. The core then lowers its flag once it is out of reset and
sees the hclk side in reset.

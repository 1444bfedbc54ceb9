.. ==========================================================================
.. spec.rst
.. rex_engine specification and datasheet
.. ==========================================================================

=====================================
rex_engine regex verification engine
=====================================

1. Design
=========

The rex_engine block confirms candidate matches that the coprocessor's
multi-pattern prefilter hands it. A job names a rule, carries a 32-bit flow
tag, a 16-bit job number and a payload window of 1 to 512 bytes. The engine
finds the leftmost match of the rule in the window, with its start, end and
capture offsets, and returns exactly one result record for every job it
accepts. The chip carries sixteen engines, so the engine is one hardened block
with one level, ``rex_engine``, placed and signed off flat in ASAP7 at
800 MHz.

Jobs enter on the west edge and results leave on the east edge. Intake
classifies the payload four bytes a cycle and writes raw bytes and byte
classes into two window memories. Three scan lanes step a forward and a
reverse DFA against eight transition banks, two capture units run a tagged
DFA over each matched span, a backtracking unit runs rules with
backreferences, and the result unit formats the record. An AHB-Lite slave on its own clock loads the
tables and the configuration.

1.1 Sizing parameter
--------------------

The package ``rex_pkg`` holds one sizing parameter.

========== ======= ======= ================================================
Parameter  Default Range   Effect
========== ======= ======= ================================================
LANES      3       3 to 6  scan lanes; the scan rate follows the lane count
========== ======= ======= ================================================

2. Ports
========

The block has the ports below. job\_ and res\_ ports are synchronous to
core_clk, ahb\_ ports to hclk.

=============== ==== ===== ========== =========================================
Port            Dir  Width Clock      Description
=============== ==== ===== ========== =========================================
core_clk        in   1                engine clock, 800 MHz
core_rst_n      in   1     async      core domain reset, active low
hclk            in   1                AHB-Lite clock, 400 MHz
hresetn         in   1     hclk       AHB-Lite domain reset, active low
job_valid       in   1     core_clk   job beat valid
job_ready       out  1     core_clk   job beat accepted when both are high
job_first       in   1     core_clk   beat is a job header
job_data        in   64    core_clk   header or payload beat
job_last        in   1     core_clk   last beat of a job
res_valid       out  1     core_clk   result beat valid
res_ready       in   1     core_clk   result beat accepted when both are high
res_data        out  64    core_clk   result record beat
res_last        out  1     core_clk   last beat of a record
ahb_hsel        in   1     hclk       slave select
ahb_htrans      in   2     hclk       transfer type
ahb_hwrite      in   1     hclk       write transfer
ahb_hsize       in   3     hclk       transfer size
ahb_hready      in   1     hclk       previous transfer complete
ahb_haddr       in   16    hclk       byte address
ahb_hwdata      in   32    hclk       write data
ahb_hrdata      out  32    hclk       read data
ahb_hreadyout   out  1     hclk       transfer done
ahb_hresp       out  1     hclk       ERROR response when high
scan_en         in   1                scan shift enable
test_mode       in   1                test mode, bypasses the core reset synchronizer
scan_in         in   8     see 10.4   scan chain inputs
scan_out        out  8     see 10.4   scan chain outputs
=============== ==== ===== ========== =========================================

3. Job stream
=============

3.1 Beats
---------

A beat is transferred on a rising edge of core_clk where job_valid and
job_ready are both high. A job is a header beat with job_first high, followed
by ceil(length/8) payload beats with job_first low. The last beat of the job
has job_last high. A job of valid length always has at least one payload beat,
so its header carries job_last low.

The header beat has the fields below.

======== ====== ==================================================
Bits     Field  Description
======== ====== ==================================================
5:0      rule   rule number, 0 to 63
15:6     length window length in bytes, 1 to 512
47:16    tag    flow tag, returned unchanged
63:48    job    job number chosen by the sender, returned unchanged
======== ====== ==================================================

Payload byte k of the window is carried in payload beat k/8, bits
8(k mod 8)+7 to 8(k mod 8). Bytes of the last beat beyond the length are
ignored.

3.2 Header checks
-----------------

Intake checks each header in the order below. The first failing check sets the
status, the job is never scanned, its later beats are dropped up to and
including the beat with job_last, and a record with that status is returned
once job_last has been seen.

1. A length of 0 or above 512 gives BAD_LENGTH.
2. A rule whose descriptor is not enabled gives BAD_RULE.

A job that passes both checks is given its half-windows (section 6.2) and is
scanned. When job_last arrives on a payload beat before the stated length, the
job ends at the bytes received and its status is SHORT. When the stated length
is reached without job_last, the following beats are dropped up to and
including the beat with job_last, and the status is LONG. A header with
job_last high and a legal length is a SHORT job with no bytes.
SHORT and LONG replace the scan result, and the record carries a start and end
of zero.

3.3 Framing after a reset
-------------------------

job_first is read only when intake expects a header. In that state a beat with
job_first low is accepted and dropped, and gives no record. After a core reset
intake expects a header, so a sender that was in the middle of a job loses the
rest of that job and no record is returned for it. During payload beats
job_first is ignored.

3.4 Flow control
----------------

job_ready is low while the core domain is in reset, while CTRL.RUN is 0 and
intake expects a header, and while intake's one-beat buffer is full. A header
waits in that buffer until enough half-windows are free. job_ready never
depends combinationally on job_valid or job_data.

4. Result stream
================

4.1 Records
-----------

A beat is transferred on a rising edge of core_clk where res_valid and
res_ready are both high. res_valid is held, and res_data and res_last are
stable, until the beat is taken. Every accepted header produces exactly one
record. A record is sent only after its job_last has been seen. Records leave
in completion order, which is free: software matches a record to its job by
the job number.

The first beat of a record has bit 63 set, and no other beat has it. A
receiver that loses a record to a core reset finds the next record by this
marker.

The first beat has the fields below.

======== ======= ================================================
Bits     Field   Description
======== ======= ================================================
15:0     job     job number from the header
47:16    tag     flow tag from the header
53:48    rule    rule number from the header
57:54    status  status code (section 4.2)
62:58    --      zero
63       first   1
======== ======= ================================================

The second beat carries the match offsets. For any status other than MATCH
both are zero.

======== ======= ================================================
Bits     Field   Description
======== ======= ================================================
9:0      start   offset of the first byte of the match
15:10    --      zero
25:16    end     offset one past the last byte of the match
63:26    --      zero
======== ======= ================================================

A record with status MATCH of a rule whose descriptor has a tag count n above
zero has ceil(n/4) capture beats after the second beat. Capture beat j holds
tags 4j to 4j+3, tag 4j+k in bits 16k+9 to 16k. All other bits, and the fields
of tags at or above n, are zero. The last beat of every record has res_last
high, so a record is two to six beats long.

4.2 Status codes
----------------

The status field takes the codes below.

==== =============== =======================================================
Code Name            Meaning
==== =============== =======================================================
0    NO_MATCH        the rule does not match the window
1    MATCH           match found; start, end and captures are valid
2    BAD_LENGTH      header length 0 or above 512
3    BAD_RULE        header names a rule that is not enabled
4    SHORT           job_last before the stated length
5    LONG            beats after the stated length
6    STACK_OVERFLOW  backtracking stack full on a push
7    STEP_LIMIT      backtracking step budget spent
==== =============== =======================================================

5. Registers and memory map
===========================

5.1 Accesses
------------

The AHB-Lite slave decodes a 16-bit byte address. Every access is carried to
the core domain and takes about eight hclk cycles, with ahb_hreadyout low in
between. A read of any size returns the whole 32-bit word at the word address,
and the master takes its byte lanes. A write must be a word write (hsize 2)
aligned to four bytes. An access gets an ERROR response (two cycles, the
second with ahb_hreadyout high) in these cases:

- a write of another size, or to an address not aligned to four bytes;
- an address outside the map below;
- a write to a read-only register or to the window memory region;
- an access to any region other than the registers while the engine is not
  stopped (CTRL.RUN is 1 or STATUS.IDLE is 0);
- any access while the core domain is in reset.

An access that gets ERROR changes no state, with one exception. An access
that meets a core reset can have been performed by the core just before the
reset reached the hclk side, and is then answered ERROR all the same. A write
to the class map or to a table that meets a core reset must therefore be
repeated after the reset.

5.2 Map
-------

The address map is given below.

=============== ============ ==== ==========================================
Address         Region       Acc  Contents
=============== ============ ==== ==========================================
0x0000 - 0x00FF registers    RW   section 5.3
0x0200 - 0x03FF rule table   RW   64 descriptors of two words, section 7.1
0x0400 - 0x047F class map    RW   32 words of eight 4-bit classes
0x0800 - 0x0BFF program      RW   256 backtracking instructions, section 9
0x1000 - 0x17FF tag table    RW   256 words of 64 bits, section 8
0x2000 - 0x2FFF window       RO   256 words of 128 bits, raw bytes
0x4000 - 0x7FFF banks        RW   eight banks of 256 words of 64 bits
=============== ============ ==== ==========================================

Class map word w holds the classes of bytes 8w to 8w+7, the class of byte
8w+k in bits 4k+3 to 4k. Bank b's word w lies at 0x4000 + 0x800b + 8w. A tag
table word w lies at 0x1000 + 8w. Window word w lies at 0x2000 + 16w. The
32-bit read at its offset 4k holds byte 4k + j in bits 8j + 7 to 8j.

A 64-bit word of a bank or of the tag table is written in two accesses. A
write to the low half (offset 0) is held in a staging register. A write to the
high half (offset 4) writes the staging register and the new high half to the
memory together. A read of either half returns that half of the stored word.
The staging register is shared by all 64-bit regions, is cleared by a core
reset, and is changed only by a low-half write and by a core reset.

5.3 Registers
-------------

The registers are listed below. Unused bits read as zero.

====== =========== ==== ====== ============================================
Offset Name        Acc  Reset  Fields
====== =========== ==== ====== ============================================
0x00   CTRL        RW   0      bit 0 RUN: 1 accepts jobs
0x04   STATUS      RO   --     bit 0 RUN; bit 1 IDLE: no job in the engine
0x08   STEP_LIMIT  RW   0x1000 bits 15:0: backtracking step budget per job
0x0C   AGE_LIMIT   RW   4      bits 3:0: starts a job may be passed by
0x10   JOB_COUNT   RO   0      records sent, modulo 2^32
0x14   SCAN_STEPS  RO   0      DFA steps of all lanes, both passes, modulo 2^32
0x18   CONFIG      RO   --     bits 3:0: LANES
0x1C   ERR_COUNT   RO   0      records sent with status 2 to 7, modulo 2^32
====== =========== ==== ====== ============================================

ERR_COUNT counts the records whose status is BAD_LENGTH, BAD_RULE, SHORT,
LONG, STACK_OVERFLOW or STEP_LIMIT (section 4.2), as the first beat carries
it. JOB_COUNT and ERR_COUNT both step at the core_clk edge that follows the
edge at which a record's last beat is taken, so between core resets they
differ by the number of records with status 0 or 1, modulo 2^32. A record cut
short by a core reset is counted by neither.

Clearing RUN stops intake before the next header. No header is taken after
the OKAY response of the write that clears RUN. Jobs already accepted run to
completion and return their records, and STATUS.IDLE is then 1. IDLE is 1
when no job holds a half-window, intake's buffer is empty, and no record is
waiting or being sent. IDLE is 1 from the second core_clk edge after the edge
that takes the last beat of the last record. The tables can be loaded only
while RUN is 0 and IDLE is 1.

6. Units and pipeline
=====================

6.1 Units
---------

The engine contains the units below, each a module in its own file.

============== ======= =====================================================
Unit           Count   Function
============== ======= =====================================================
rex_ahb_slave  1       AHB-Lite slave in the hclk domain, request handshake
rex_cfg        1       registers, rule table in flops, table write port
rex_class_map  1       256 x 4-bit class map in flops, four read ports
rex_intake     1       header checks, half-windows, byte and class packing
rex_dispatch   1       job queue, bank reservation, lanes and backtracking
rex_lane       LANES   two interleaved contexts, forward and reverse DFA
rex_xbar       1       lane-to-bank and bank-to-lane muxes
rex_capture    2       tagged DFA over the matched span, sixteen tags
rex_backtrack  1       backtracking matcher
rex_result     1       record formatting and the result stream
============== ======= =====================================================

6.2 Intake and half-windows
---------------------------

Intake classifies four bytes a cycle with four class map reads, so a payload
beat takes two cycles. A one-beat buffer ahead of the lookup takes the next
beat, header or payload, while the previous beat is classified, and the last
beat looks up only its valid bytes. Sixteen raw bytes make one 128-bit write to
the window memory and sixteen classes one 64-bit write to the class memory.
The last, partial word of a job is written with zeros in its unused bytes.

Both memories are managed as sixteen half-windows of 256 bytes (sixteen words
each) from one free list. A job of up to 256 bytes takes one half-window and a
longer job two. Window byte p of a job lies in the job's first half-window for
p below 256 and in its second otherwise, at word p[7:4] of that half-window and
byte p[3:0] of the word. The index of a job's first half-window identifies the
job inside the engine. Intake never writes outside the job's own half-windows.

A job can start scanning once its header is accepted. A lane never reads a
class word that intake has not yet written.

6.3 DFA step
------------

A job's DFA step takes exactly two cycles. In the first cycle the context's
state register and the class of the next byte form the entry index, and the
state drives the bank address through the lane-to-bank mux. In the second, the
read data passes through the bank-to-lane mux and the entry select back into
the state register. Each lane interleaves two contexts, context 0 issuing in
even cycles and context 1 in odd cycles, so a lane retires one byte a cycle.
A cycle is even or odd by a free-running parity register in the core domain.

6.4 Transition entries and banks
--------------------------------

A transition entry is 16 bits.

====== ======= ==================================================
Bits   Field   Meaning
====== ======= ==================================================
8:0    next    next state
9      accept  the transition ends (forward) or starts (reverse) a match
10     stop    the pass ends after this transition
11     tagged  the transition has tag operations (capture only)
15:12  --      zero
====== ======= ==================================================

State bits 8:6 are a bank offset relative to the job's bank base, so the bank
read is (base + state[8:6]) mod 8. The word address within the bank is
{state[5:0], class[3:2]}, and class[1:0] selects the entry, entry k in word
bits 16k+15 to 16k. Each bank holds 64 states of sixteen entries, and a rule
image can be placed at any bank base.

6.5 Dispatch and bank copies
----------------------------

Requesters are the lane contexts and the capture units. Lane contexts 0 and
capture unit 0 issue in even cycles, lane contexts 1 and capture unit 1 in odd
cycles. A rule descriptor gives the number of banks its DFAs span and the bank
bases at which copies of its image lie. A job is started on a requester only
with a copy whose banks are all free among the other requesters of the same
parity, and that base is reserved for the job until the requester finishes.
Each bank so has at most one owner in each parity, every crossbar select comes
from a register, and no bank is addressed twice in one cycle.

Waiting jobs are held in their half-windows in order of arrival. When a lane
context is free, dispatch starts the oldest waiting DFA job that has a copy
free in that context's parity. A job whose banks are busy does not hold up
younger jobs. Each start of a younger job while the oldest waiting job waits
is counted; when the count is at or above AGE_LIMIT, no other job starts until the
oldest one has started, so a rule that spans several banks is never starved.
Capture jobs are started the same way, on the capture unit of a parity with a
free copy, in order of arrival. Backtracking jobs start on the backtracking
unit in order of arrival once their job_last has been seen.

7. Rules and match semantics
============================

7.1 Rule descriptor
-------------------

A rule descriptor is two 32-bit words, the low one at 0x0200 + 8r and the high
one at 0x0204 + 8r. A core reset clears every enable bit and leaves the other
fields, the class map and all memories as they were.

===== ========= ==========================================================
Word  Bits      Field
===== ========= ==========================================================
low   8:0       fwd_start: forward DFA start state
low   17:9      rev_start: reverse DFA start state
low   26:18     tag_start: tagged DFA start state
low   29:27     span: banks spanned by the rule image, minus one
low   30        backtrack: the rule runs on the backtracking unit
low   31        enable
high  7:0       copies: bit b set when a copy lies at bank base b
high  12:8      tags: tag count, 0 to 16
high  20:13     tag_base: tag table base
high  28:21     prog_start: first instruction of a backtracking rule
high  31:29     zero: ignored on write, read as zero
===== ========= ==========================================================

Every next state of a rule's image has state[8:6] at most span, and other
values are forbidden. A DFA rule needs at least one copy. A rule whose copies field is zero is never
started and holds its half-windows, so the loader must not enable it.

7.2 Forward pass
----------------

The forward pass starts in fwd_start at window offset 0 and steps over bytes
0, 1, and so on. For each byte p it reads the entry of the current state and
the byte's class, moves to the entry's next state, and, when the entry's
accept bit is set, records end = p + 1. It ends after an entry with its stop
bit set, or after the last byte of the window. The job matches when an accept
was seen, and end is the latest one.

7.3 Reverse pass
----------------

After a forward match the reverse pass starts in rev_start and steps over
bytes end - 1, end - 2, and so on down to 0, with start set to end before its
first step. An entry with accept set records start = p, so the latest accept
gives the lowest start. It ends after an entry with stop set or after byte 0.
A reverse pass that sees no accept leaves start equal to end, and the record
still has status MATCH.

SHORT and LONG jobs are scanned like others, over the bytes received and over
the stated length respectively, and their steps count in SCAN_STEPS. A lane
ignores the tagged bit and a capture unit ignores the accept and stop bits.

7.4 Table contract
------------------

The engine reports exactly what the tables compute by sections 7.2 and 7.3.
The result is the leftmost-longest match (lowest start, then highest end)
when the loader builds the tables as follows, and the test generator does so.

- The forward DFA is the unanchored automaton of the rule with threads ordered
  by start offset. It sets accept on a transition where the oldest thread that
  has reached an accepting state is at least as old as any accepting thread
  recorded before, discards threads younger than that one, starts no new
  thread once one has accepted, and sets stop on a transition into a state with
  no thread left.
- The reverse DFA is the anchored automaton of the reversed rule, with accept
  on every transition into an accepting state and stop on a transition into
  the dead state.
- Matches are at least one byte long.

A forward pass that stops early on a rule of which a longer match would exist
reports the shorter one, because the tables define the result.

8. Capture
==========

A job with status MATCH whose rule is a DFA rule with a tag count above zero
is passed to a capture unit after its lane finishes. The capture unit sets all
sixteen 10-bit tags to 0x3FF, starts in tag_start and steps over bytes start
to end - 1 with the same two-cycle step and the same bank base rule. When an
entry has its tagged bit set, the capture unit reads the tag table word at
address (tag_base + next) mod 256, where next is the entry's 9-bit next state.
The next state is relative to the bank base, so all copies of a rule share
their tag words.

A tag table word holds four 16-bit operations, operation k in bits 16k+15 to
16k, applied in the order 0 to 3, each seeing the tags written by the ones
before.

====== ======== ===========================================================
Bits   Field    Meaning
====== ======== ===========================================================
15     valid    the operation is applied
14:11  dest     tag written
10:6   source   0 to 15: that tag's value; 16: the offset; 17 to 31: 0x3FF
5      after    offset source: 0 gives p, 1 gives p + 1, for byte p
4:0    --       zero
====== ======== ===========================================================

The two capture units together capture one byte a cycle, and each unit holds
only its job's half-windows. Capture keeps pace with the lanes while tagged
spans are under a quarter of the bytes scanned.

9. Backtracking
===============

A rule with the backtrack bit runs on the backtracking unit. The unit waits
for the job's job_last, then searches start offsets s = 0, 1, and so on up to
length - 1. At each start it sets pc to prog_start, pos to s, the eight 10-bit
capture registers to 0x3FF and the stack to empty, and executes instructions
from the program store. The first MATCH ends the job with start s, end pos and
status MATCH, so the result is the leftmost start and, at that start, the
first match in program priority order.

The instruction set is listed below. Every instruction executed counts one
step. A failure pops the stack: a restore entry writes its capture register
and popping goes on, and an alternative entry loads pc and pos. An empty stack
moves the search to the next start, and after the last start the status is
NO_MATCH.

====== ========= ========================== ===================================
Opcode Name      Operands                   Action
====== ========= ========================== ===================================
0      FAIL                                 fail
1      CHAR      7:0 byte                   byte at pos equal: pos+1, pc+1;
                                            else or pos = length: fail
2      RANGE     7:0 low, 15:8 high, 16 neg byte at pos in low..high, inverted
                                            by neg: pos+1, pc+1; else or
                                            pos = length: fail
3      SPLIT     7:0 x, 15:8 y              push alternative (y, pos); pc = x
4      JMP       7:0 x                      pc = x
5      SAVE      2:0 k                      push restore (k, cap[k]);
                                            cap[k] = pos; pc+1
6      BACKREF   1:0 g                      a = cap[2g], b = cap[2g+1]; if
                                            either is 0x3FF or b < a: pc+1;
                                            else bytes a..b-1 equal the bytes at
                                            pos and pos+b-a <= length: pos+b-a,
                                            pc+1; else fail
7      MATCH                                match at start s, end pos
8-15   --                                   fail
====== ========= ========================== ===================================

The opcode is bits 31:28 of the instruction. Bits not listed as operands are
ignored. An instruction takes at least two core_clk cycles. Pops, backreference
compares and window fetches add cycles, and the speed is otherwise not
specified. Stack entries are 32 bits.

======= ======= =========================================================
Bits    Kind    Fields
======= ======= =========================================================
31      --      0 alternative, 1 restore
17:10   alt     pc
9:0     alt     pos
12:10   restore capture register
9:0     restore old value
======= ======= =========================================================

A push onto a full stack of 256 entries ends the job with STACK_OVERFLOW. The
step count of a job starts at zero and is compared with STEP_LIMIT before each
instruction is fetched: when it equals STEP_LIMIT the job ends with
STEP_LIMIT, so a MATCH that is the STEP_LIMIT-th instruction still matches and
a STEP_LIMIT of zero runs no instruction. Each job compares its 16-bit step
count with the current STEP_LIMIT, so a value written below a running job's
count takes effect when the count wraps to it. The program counter is eight bits
and wraps from 255 to 0. For a MATCH with a tag count above zero, tags 0 to 7 of the record
are the capture registers and tags 8 to 15 are 0x3FF.

10. Clocks, resets and modes
============================

10.1 Clocks
-----------

The block has two clocks, asynchronous to each other.

========= ============ ============ ======================= =================
Clock     func period  shift period Setup, hold uncertainty  Domain
========= ============ ============ ======================= =================
core_clk  1.25 ns      10 ns        35 ps, 8 ps             all engine logic
hclk      2.5 ns       10 ns        75 ps, 8 ps             rex_ahb_slave
========= ============ ============ ======================= =================

10.2 Resets
-----------

core_rst_n is synchronized to core_clk by a two-flop synchronizer that has
no asynchronous reset, so both the assertion and the release of the core
reset reach the domain's flops and its output gates on a clock edge, and no
neighbour sees an output change between edges. Every other core flop is
reset synchronously from that synchronizer's output. core_rst_n must be held
low for at least four core_clk cycles with the clock running. The hclk side
sees every core reset at any ratio of the two clocks, so no minimum in hclk
cycles applies. In test_mode the synchronizer is bypassed by the pin.

hresetn is the AHB-Lite bus reset, which the fabric drives from an hclk flop
and releases after an hclk edge. The slave takes it as a synchronous reset
with no synchronizer, so the hclk domain leaves reset at the first edge that
samples hresetn high, and a transfer in the first cycle after release is
served. hresetn must be held low for at least four hclk cycles, with core_clk
running. Both resets are asserted at power-up.

job_ready and res_valid are their registers ANDed with the inverted core reset
of the synchronizer, so they are low from the first edge at which the core
domain is in reset until the first edge after it leaves reset. The core domain
enters reset at the second core_clk edge after core_rst_n falls. At power-up
the two outputs are undefined until then, and the neighbours must ignore them.

A core reset alone drops every job in flight, frees every half-window, cuts
any record in progress, disables every rule and restores the registers of
section 5.3 to their reset values. The two sides pass it by a four-phase
handshake. The core raises a reset flag in its reset. While the hclk side's
view of the flag is high, it answers every access with ERROR, and it ends
with ERROR an access that it holds when the view rises. The core lowers the
flag once it is out of reset and the view has come back to it, and accepts no
request until the view has fallen and that has come back too. The flag stays
up until the hclk side has seen it, so a core reset of any length is seen,
and an access answered ERROR is performed only when the core accepted it
before it entered reset, whose register values the reset then restores. A
core reset that comes while the previous handshake is still ending raises its
flag once the echo of the view's fall has come back. After core_rst_n rises the hclk side answers
ERROR until two hclk edges after the flag falls. At the rated clocks that is
at most eight hclk cycles after core_rst_n rises, counting one edge lost in
each synchronizer, and five after a reset long enough for the echo to have
come back. The core side also accepts a request only once it has seen
it low since the last one, so an access is never performed twice.

An hclk reset alone leaves the engine scanning. The core side completes an
access that it has accepted, accepts no new one while it sees the hclk side
in reset, and after the reset the hclk side raises no new request until its
acknowledge synchronizer reads low. An hclk reset also ends a core reset
handshake, because it ends every access. The rex_engine interface gives the
outcome at each phase of either reset (sections 7.1 and 7.2). The held
address, size, write flag and data have no reset, so a reset never changes
them under the core.

10.3 Clock crossings
--------------------

AHB accesses cross by a four-phase request and acknowledge handshake. The hclk
side holds address, size, write flag and write data, raises the request, and
the core side performs the access, holds read data and error flag, and raises
the acknowledge. Request and acknowledge each pass a two-flop synchronizer.
The core reset handshake of section 10.2 passes three more: the core's reset
flag into hclk, the hclk side's view of it back to the core, and a mark of
the hclk reset into the core. The second stage of the flag's synchronizer is
cleared by the hclk reset, so that the flag, its view and their echo start
from known values at power-up. There are no other crossings.

10.4 Modes
----------

The block has a functional mode and a scan shift mode.

===== ======== ========= ==================================================
Mode  scan_en  test_mode Clocks
===== ======== ========= ==================================================
func  0        0         core_clk 800 MHz, hclk 400 MHz
shift 1        1         core_clk and hclk at 100 MHz
===== ======== ========= ==================================================

Scan flops are inserted after synthesis. Chains 0 to 6 are on core_clk and
chain 7 on hclk, and no chain ends on a synchronizer's first stage. In the
RTL scan_out is tied low. The chain lengths of run R21 are listed below.

===== ======== ==============
Chain Clock    Flops
===== ======== ==============
0 - 2 core_clk 1,717 each
3     core_clk 1,716
4 - 6 core_clk 1,717 each
7     hclk     96
===== ======== ==============

11. Floorplan and clocking
==========================

The outline is a rectangle of 1.3 to 1, wider east to west, sized from the
first synthesis at 52 % utilization of cells and macros over the core. The
regions follow the data flow, as listed below.

================================== ===========================================
Region                             Contents
================================== ===========================================
West third                         u_window_ram on the north edge, intake, class
                                   map and rex_cfg beside the job pins
South-west corner                  clock, reset and AHB-Lite pins, rex_ahb_slave,
                                   reset synchronizers; scan pins on the south
                                   edge
North row of the east two thirds   u_bank0 to u_bank3 in mirrored pairs, then
                                   u_tagop_ram
South row of the east two thirds   u_bank4 to u_bank7 in mirrored pairs, flipped
                                   to face the band, then u_prog_ram and
                                   u_stack_ram
Band between the rows              u_class_ram at the west end, lanes, crossbar,
                                   capture units, backtracking unit
East edge                          rex_result beside the res\_ pins
================================== ===========================================

The core_clk tree is a trunk from the south-west pin to two taps, one at the
centroid of the west third's sinks and one at the centroid of the east two
thirds' sinks, balanced to each other. SRAM clock pins hang on the register
tree. Signals use M1 to M7 and power M8 and M9, with landing straps on M7
(section 13.5).

12. Memories
============

The thirteen macros are the kit's fakeram views, 9,129 um2 in all. Their
Liberty is typical only, so timing carries a 10 % derate on them and every
figure that rests on them is an estimate. Each sits behind a wrapper
(rex_sram_256x128, rex_sram_256x64, rex_sram_256x32) whose macro instance is
u_macro.

============== =============== ============== ================================
Instance       Master          Size (um)      Readers and writers
============== =============== ============== ================================
u_window_ram   fakeram_256x128 16.72 x 84.0   intake writes, backtracking and
                                              AHB read
u_class_ram    fakeram_256x64  16.72 x 42.0   intake writes, lanes and capture
                                              read
u_bank0 to 7   fakeram_256x64  16.72 x 42.0   lanes and capture read, AHB
                                              writes while stopped
u_tagop_ram    fakeram_256x64  16.72 x 42.0   capture reads, AHB writes while
                                              stopped
u_prog_ram     fakeram7_256x32 8.36 x 42.0    backtracking reads, AHB writes
                                              while stopped
u_stack_ram    fakeram7_256x32 8.36 x 42.0    backtracking reads and writes
============== =============== ============== ================================

The macros have no write mask and one port. Their signal pins lie on one edge
on M4, so they are placed R0, MX, MY or R180. Every macro input needs about
50 ps of hold at every corner.

13. Sizes and margins
=====================

13.1 Rates
----------

A lane retires one DFA step a cycle, so LANES lanes give at most
1,000 x LANES steps per 1,000 cycles. The requirement of 950 steps per lane
leaves 5 % for job starts, class fetches and the turn from the forward to the
reverse pass. Intake takes eight bytes every two cycles, at most 4,000 bytes
per 1,000 cycles, against the required 3,800. One job in 32 of the workload
goes to backtracking and gives the lanes no steps, so the lanes can scan at
most about 31/32 of the intake rate plus the reverse passes.

Sixteen half-windows hold eight 512-byte jobs or sixteen short ones. A lane
count above four adds rate only on short windows.

13.2 Lane count
---------------

The lane count is the one from 3 to 6 whose first synthesis comes nearest the
planned 50,000 instances, provided the workload still gives 950 steps per
lane. The first synthesis with four lanes gave about 78,000 cells, and a lane
with its share of the crossbar is about 3,300 cells, so three lanes is the
nearest count. With four lanes the workload gave 850 steps per lane, because
the lanes then scan faster than intake can load windows once backtracking
jobs take their share. With three lanes it gives 979. LANES is therefore 3,
and the planned size is corrected to the measured count of the three-lane
synthesis.

13.3 Timing budget
------------------

At 800 MHz the period is 1,250 ps. The budget below is for the slow corner
(SS, 0.63 V, 100 C) with 35 ps of setup uncertainty, 5 % derate on cells and
wires and 10 % on the macros.

=========================== ==================================== ==========
Path                        Items                                Estimate
=========================== ==================================== ==========
DFA step, first cycle       flop, bank base add, lane-to-bank    400 ps
                            mux, 160 um of wire, SRAM setup
DFA step, second cycle      SRAM read 240 ps, 160 um of wire,    700 ps
                            8:1 and 4:1 mux, next state, setup
Tag update, one cycle       two chained operations, each a 17:1  450 ps
                            source mux and a 16-way write
Class map read              256:1 mux of 4 bits, four ports      300 ps
=========================== ==================================== ==========

13.4 Clock tree
---------------

The core_clk tree must reach every sink, SRAM clock pins included, within
350 ps with at most 80 ps of skew. The clock enters at the south-west corner
and the banks and lanes fill the far two thirds, so a single tap in the middle
of that region would stretch every branch to about 430 um. The trunk to two
balanced taps keeps each branch near half of that.

The tree as built is listed below (run R08). The west tap sits at the
centroid of the sinks in the west third, the east tap at that of the rest,
and each tap has one buffer for its registers and one for its clock gates.

=============================== ==============================================
Part                            As built
=============================== ==============================================
Trunk                           BUFx24 (SLVT) repeaters every 60 um, 85 um in
                                two segments to the west tap and 219 um in
                                four to the east tap, double spacing on M5 to
                                M7
Taps                            west 1,236 registers and 162 clock gates,
                                east 4,936 registers and 8 clock gates
Tree below the taps             BUFx12f and BUFx16f (SLVT), clusters of up to
                                30 sinks within 60 um
SRAM clock pins                 one BUFx16f each, fed from the register tree
                                ahead of the nearest ungated leaf
Balance                         104 BUFx4 delay cells at branch entries
Insertion and skew, extracted   333.3 ps and 55.9 ps at SS
=============================== ==============================================

ECO 1 hangs each of its 34 new flops on an ungated leaf of the register
tree, beside the released flop nearest to it, with at most two new sinks on
one leaf and none on a leaf whose sinks see over 40 ps of slew at SS. Those
leaves then carry up to 32 sinks.

The branches are balanced on the calibrated placement estimate, which gives
every clock net the leaf nets' resistance and reads the trunk at about twice
its extracted RC. On R08 it read 367.5 ps at the latest sink, 34 ps above
the extraction. Longer trunk segments, which that estimate judges slower,
were built in run R09 and came out 7.1 ps later on the extraction, because
the balance then padded its branches to a higher target.

13.5 Power grid
---------------

The static IR drop is held to 2 % of the supply on each rail, counting
1.5 mW for each 256x64 or 256x32 macro and 2.5 mW for the 256x128, 20.5 mW of
macro power in all. A chip that places the block shares its own drop budget
with the block's, since the drops of the two levels add.

The grid's layers are listed below. Each net has one strap in every pitch.

===== ========== ========== ========== ====================================
Layer Direction  Width (um) Pitch (um) Role
===== ========== ========== ========== ====================================
M1    horizontal 0.018      0.54       Rails under the rows
M2    horizontal 0.018      0.54       Rails, joined to M5 at every crossing
M5    vertical   0.120      5.4        Straps, and the SRAMs' grid over
                                       their M4 supply pins
M6    horizontal 0.288      5.4        Straps
M7    vertical   0.544      10.8       Landing straps for the mesh
M8    horizontal 1.600      21.6       Mesh
M9    vertical   1.600      21.6       Mesh and the block's supply pins
===== ========== ========== ========== ====================================

M6 and M8 both run east to west, so the mesh cannot land on M6 directly. A
stack from the M5 straps to M8 takes the M8 strap's height on its M6 and M7
pads, 1.6 um, and the deck allows at most 640 nm across M6 (M6.W.2). The mesh
therefore lands on M7 straps of 0.544 um, the widest width in the M7 width
table, and every connection above M5 joins two straps. The V6 and V7 arrays
stand at a cut pitch of 78 nm, since the deck wants 45 nm between cuts, and
the V8 arrays at 114 nm.

At the 62.9 mW of the workload (run R07) each rail carries 90 mA. It enters
on ten M9 straps, 9 mA each, and reaches the logic through about 160 M7 to
M8 crossings a net, about 0.6 mA each over an array of about 140 cuts. The
kit gives no current-density limit for wires or cuts, so the strap sizes
follow from the drop. With the macros at their stated powers and the logic
power spread over the tap cells, the floorplan's grid drops 0.51 % on VDD and
0.60 % on VSS (make grid-ir, run R08), against 0.69 % and 0.75 % for the
grid of run R07. Each net's M7 straps take 5 % of the M7 area, where global
route used 1.3 % of the M7 tracks in run R07.

13.6 Stage margins
------------------

Each repair step keeps a margin of slack against the estimate of the steps
after it. The margins are listed below.

=================== ========== =========
Step                Setup      Hold
=================== ========== =========
Floorplan           60 ps      --
Clock tree          40 ps      15 ps
Global route        20 ps      10 ps
ECO                 10 ps      5 ps
=================== ========== =========

The clock tree's setup margin must cover the drop in slack from the
calibrated placement estimate to the extracted layout on the worst
endpoints. On run R08 the 500 worst setup endpoints at CTS gained 28.9 ps
at the median and dropped by 27.5 ps at the 99th percentile and 33.3 ps at
most, so 40 ps covers the distribution and is kept. Capture clocks arrived
about 30 ps earlier on the extraction than on the estimate, which costs the
paths that start at ports, and the data wire delay of those paths grew by up
to 27 ps. On run R12, with the long nets on M4 to M7 and the kit's cut
resistance in the extraction, the same endpoints gained 19.2 ps at the
median, and dropped by 10.7 ps at most.

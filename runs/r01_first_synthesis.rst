.. ==========================================================================
.. r01_first_synthesis.rst
.. First synthesis, cell count by module and lane count
.. ==========================================================================

=====================================
R01 First synthesis and lane count
=====================================

1. Run
======

The full RTL at commit e33ee69 was synthesized twice. The flow's synthesis
(ORFS, Yosys with ABC, slow corner, LVT/RVT/SLVT libraries) ran with LANES 4
and gave the total. A second Yosys run with the hierarchy kept and generic
gates (``read_slang --keep-hierarchy``, ``synth``) gave the split by module,
since the flow flattens the design. The testbench then ran with LANES 4 and
with LANES 3.

2. Cell count
=============

The flow's synthesis with LANES 4 reported the totals below.

================================ ==========
Item                             Count
================================ ==========
Standard cells and macros        78,217
of which flip-flops (DFFHQNx1)   12,539
of which ABC buffers (BUFx2)     7,747
Cell and macro area              18,874 um2
================================ ==========

The generic-gate split by module, from the same RTL with LANES 4, is below.
Generic counts are about 12 % below the mapped ones.

=============== ========= =============== ===========
Module          Instances Generic cells   Flip-flops
=============== ========= =============== ===========
rex_cfg         1         13,977          4,067
rex_dispatch    1         12,339          1,585
rex_class_map   1         11,924          1,024
rex_lane        4         11,680          1,860
rex_result      1         4,087           679
rex_xbar        1         3,927           18
rex_capture     2         3,864           846
rex_intake      1         3,561           1,781
rex_backtrack   1         2,350           514
rex_class_port  1         269             9
rex_ahb_slave   1         233             180
rex_window_port 1         44              0
Total                     68,462          12,573
=============== ========= =============== ===========

The plan estimated 50,000 instances. The rule table, the class map and the
dispatch queue are each about twice their estimates, mostly in flip-flops:
the descriptors, the 256 classes and the per-slot job records are stored in
flops as the plan requires.

3. Lane count
=============

The workload and intake runs of the testbench gave the figures below.

====== ===================== ============= =================
LANES  scan_bytes_per_kcycle per lane      intake, per kcycle
====== ===================== ============= =================
4      3,399                 850           3,974
3      2,936                 979           3,974
====== ===================== ============= =================

A lane with its share of the crossbar is about 3,300 mapped cells, so no
count from 3 to 6 comes near 50,000, and 3 is the nearest. Four lanes also
miss 950 steps per lane, because intake then loads windows more slowly than
the lanes scan them. LANES is set to 3, and the planned size is corrected to
the three-lane synthesis count (section 13.2 of the specification).

4. Open
=======

The flow's synthesis has not yet been rerun with LANES 3, so the corrected
planned size is still to be measured.

.. ==========================================================================
.. runs.rst
.. Table of the implementation runs
.. ==========================================================================

======
Runs
======

Each run that decided something has its own record. Slack figures are at SS
in func unless a column says otherwise. A dash marks a stage the run did not
reach.

===== ========= ============ ========== ========= ========= ========== ===== =============
Run   Commit    Stage        WNS (ps)   TNS (ps)  Hold (ps) Overflow   DRC   Cell area
===== ========= ============ ========== ========= ========= ========== ===== =============
R01   e33ee69   synthesis    --         --        --        --         --    18,874 um2
                                                                             (LANES 4)
R02   b31fae1   placement    +72.5      0         --        --         --    17,988 um2
                                                                             synthesized
R04   trial     clock tree   +29.4      0         -77.8 SS  --         --    four-lane
                                                  -52.8 FF                   placement
===== ========= ============ ========== ========= ========= ========== ===== =============

.. ==========================================================================
.. r10_release_1_0_confirmation.rst
.. Clean rebuild of release 1.0 from its commit
.. ==========================================================================

======================================
R10 Confirmation run of release 1.0
======================================

1. Run
======

``make signoff`` in a fresh clone of commit f1db500, the release 1.0
commit, placed beside the locked limits, with an empty build folder and an
empty HOME, at eight threads. Unlike run R08, whose layout was built at
8fcb6a0 and whose ECO ran again at e5844ea, this run built every stage from
the release commit itself.

2. Results
==========

- The whole run took 1 h 44 min.
- Sign-off ended ``SIGNOFF PASS rex_engine: 28 passed``, with the lock
  check judging the locked limits (run R08 had printed
  ``N/A lock (no locked copy beside the clone)``).
- The ECO's log lines equal those of run R08 (section 4 of its record), and
  every figure of the release 1.0 table of the README came out as R08 gave
  it.
- ``make`` exited 1, on the wire-delay correlation alone, which stood open
  in signoff/pending at 43.4 %.

3. What it settles
==================

Release 1.0 rebuilds from its commit alone: the layout, the sign-off verdict
and the figures of run R08 do not depend on the two-step build of that run.

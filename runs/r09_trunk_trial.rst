.. ==========================================================================
.. r09_trunk_trial.rst
.. Longer trunk segments and builder-sized sink clusters
.. ==========================================================================

==================================
R09 Trunk and cluster trial
==================================

1. Run
======

``make signoff`` in a fresh clone at commit be9aac3, with an empty build
folder and an empty HOME, eight threads, beside run R08. It was stopped after
the final report of the routed database, once its clock tree could be
judged on the extraction. The ECO and sign-off were not run.

2. Cause
========

After R08's tree the calibrated placement estimate read 367.5 ps at the
latest core_clk sink, over the 350 ps limit. The latest sinks sat in the
east tap's register tree, behind the four trunk stages to the east tap. Two
changes were tried on R08's placement with the tree and its balance alone
(no timing repair), then built here:

- Sink clusters sized by the tree builder instead of 30 sinks within 60 um.
  The latest sink came 6.5 ps earlier at the estimate (361.5 ps), with
  6.7 ps less skew. Clusters of 30 within 40 um gave 369.9 ps, a tap split at
  40 % of the core width 366.9 ps, and BUFx24 among the tree's buffers a
  tree whose balance target read 1,723.5 ps.
- Trunk repeaters 90 um apart, three segments to the east tap and one to the
  west. R07's extracted trunk segments of 55 um carry about 1.0 kohm and 7 fF,
  about half the RC that the calibrated estimate gives them, and at that RC a
  longer segment saves a stage.

3. Result
=========

The figures on the extracted layout before the ECO, beside R08's, are given
below.

========================================= ========== ==========
Figure                                    R08        R09
========================================= ========== ==========
Balance target at the estimate            344.5 ps   352.9 ps
Delay cells in the branches               104        163
Hold buffers at the tree                  2,783      2,481
Setup WNS at SS after global route        +50.8 ps   +35.4 ps
core_clk insertion, extracted             333.3 ps   340.4 ps
core_clk skew, extracted                  55.9 ps    61.2 ps
Setup WNS at SS, extracted                +41.1 ps   +51.8 ps
Hold WNS at FF, extracted                 +4.4 ps    -0.2 ps
Detailed route                            44 min     47 min
========================================= ========== ==========

R08's own tree, which the estimate had judged over the limit, extracted at
333.3 ps, so the estimate that prompted the trial overstated the tree by
34 ps. R09's tree came out 7.1 ps later and with 5.3 ps more skew, because
the balance padded its branches to a target 8.4 ps higher. The settings went
back to R08's in commit e5844ea.

# rex_engine

rex_engine is the regex verification engine of a SmartNIC deep-packet-inspection
coprocessor. It takes candidate jobs from the multi-pattern prefilter (rule,
flow tag, job number and a payload window of up to 512 bytes), finds the
leftmost match of the rule with its start, end and capture offsets, and
returns one result record per job. Three scan lanes run forward and reverse
DFAs against eight transition banks, two capture units run a tagged DFA over
each match, and a backtracking unit runs rules with backreferences. The block
is built in ASAP7 at 800 MHz with 13 SRAM macros, from SystemVerilog RTL
through OpenROAD-flow-scripts with the project's own Tcl hooks.

![Routed layout](runs/layout.png)

The picture (`make images`) shows the final layout of run R23: SRAM macros
in dark grey, the cells of each unit in its own colour (configuration in
purple, class map in cyan, intake in blue, AHB slave in pink, dispatch in
orange, lanes in green, capture in red, backtracking in brown, result in
olive) and the other cells in light grey. `runs/ahb_region.png` shows the
AHB slave at the south edge.

## Targets and results

The product is the final layout of the timing ECO
(`build/flow/results/asap7/rex_engine/eco`), release 1.5, laid out from the
sources by runs R21 (the stages up to the routed database) and R22 (the
timing ECO and sign-off). Run R23 rebuilt it with `make eco` and `make signoff` from an
empty build folder and repeated R22's figures. Each figure names the run
that made it. The record of R21 to R23 is `runs/r22_release_1_5.rst`, R20's
(`runs/r20_kit_clock_floor.rst`) gives the trial with the kit's clock-wire
resistance, and `runs/runs.rst` lists every run.

| Target | Limit | Result | Source |
|---|---|---|---|
| core_clk setup slack, func, SS / TT / FF | at least 0 at 1.25 ns | +80.9 ps at the worst corner (sign-off record); flow after the timing ECO: +77.8 / +322.3 ps at SS / FF | R22 sign-off and flow reports |
| core_clk hold slack, func, SS / TT / FF | at least 0 | +6.0 ps at the worst corner (sign-off record); flow after the timing ECO: +13.0 / +6.0 ps at SS / FF | R22 sign-off and flow reports |
| hresetn, func, SS / TT / FF, AHB budget 1,250 ps | at least 0 | setup +801.9 / +919.3 / +980.7 ps; hold +36.6 / +24.2 / +13.4 ps, 29 endpoints | R22, reset_timing |
| Setup slack, shift, SS / FF | at least 0 at 10 ns | met (sign-off slack check, 36 of 36 items) | R22 sign-off |
| Port budgets (job 500 ps, res 625 ps, AHB and hresetn 1,250 ps) | in the SDC | in the SDC and met | R22 sign-off |
| FF hold at every stage | positive | +12.2 ps after the tree, +10.1 at global route, +0.5 extracted (R21); +6.0 after the timing ECO (R22) | R21 and R22 flow reports |
| Scan chains, core, flops | at most 2 apart | 1,716 to 1,717; hclk chain 96 | R22, floorplan_check |
| core_clk insertion / skew, every sink with the SRAM clock pins, SS | 350 ps / 80 ps | 344.0 ps / 58.3 ps | R22, clock_tree_check |
| core_clk mean latency / skew, sign-off's count | none set | not extracted into this README (sign-off clocks check, 16 of 16 items) | R22 sign-off |
| Clock pin slew at TT | at most 60 ps | within the limit (sign-off electrical check, 13 of 13 items) | R22 sign-off |
| SLVT share of instances | at most 32 % | 16.33 % | R22, vt_share |
| Outline | 1.3:1, 52 % utilization, die at most 37,477 um2 | die 37,375.8 um2, core 36,538.1 um2 by sign-off | R22, floorplan check and sign-off |
| Routing layers | signals M1 to M7, power M8 and M9 | no signal above M7; 588,590 um of wire | R22 sign-off |
| Static IR drop per rail | at most 2 % | within 2 % (sign-off ir check, 2 of 2 items), an estimate on typical-only SRAM views | R22 sign-off; R08 for grid-ir |
| Estimated against extracted wire delay, nets over 50 um | within 10 % on 95 % | 46.2 % of 2,886 nets (open, `signoff/pending`) | R22, wire_correlation |
| CTS-to-route slack drop, 500 worst endpoints | within the 40 ps CTS margin | -1.3 ps worst drop against 40 ps | R22, cts_route_slack |
| Clock-wire placement estimate of the flow set-up | at or above the kit's set_wire_rc | resistance 2.423e-2 and 3.246e-2 kohm/um (H, V) against the kit's 5.140e-2: a miss (below) | flow/setup.tcl; R20 |
| Cell count | planned 50,000, corrected to 69,223 by the lane-count rule | 68,889 at synthesis by sign-off's count | R22 sign-off |
| Scan rate, DFA steps per lane per 1,000 cycles | at least 950 | 979 (3 lanes, 2,936 in all) | R22 sign-off bench |
| Intake rate, bytes per 1,000 cycles | at least 3,800 | 3,974 | R22 sign-off bench |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20; draws with --seed 1 to 3 caught 30, 29 and 28 of 30 and 18, 20 and 19 of 20 | R22 sign-off; the seed draws on the same sources (design review, section 4) |
| RTL coverage, lines and branches | 90 % | 100 %, 100 % | R22 sign-off |
| AHB write racing a four-cycle core reset | ERROR leaves no trace, every access ends | 1,841 points of the core reset race pass on the RTL and on both netlists (bench 16 of 16, gatesim 24 of 24); release 1.4's slave fails (`make race-before`); a copy of the bench that counts each miss found 28 of 615 register, CTRL.RUN and bank points wrong and 14 of 202 short-reset points hung | R22 sign-off bench; the bench's race sweeps |
| First access after hresetn rises (F20) | served | served in `+test=reset_hclk` and `+test=reset_core`; both fail with the synchronizer of releases 1.0 to 1.3 (`make f20-before`) | R22 sign-off bench |
| DRC | no class beyond a stock block's | no judged marker on sign-off's sampled windows, markers only in the rules that stock blocks break too | R22 sign-off |
| LVS, routing, antennas, grid | clean | clean | R22 sign-off |
| Power, workload at TT | none set | 63.03 mW (estimate, typical-only SRAM views) | R22 sign-off |

Release history:

| Release | Commit | Run | Sign-off | core_clk setup SS / hold FF | Wire delay within 10 % | Vias |
|---|---|---|---|---|---|---|
| 1.0 | f1db500 (layout of e5844ea) | R08, rebuilt clean by R10 | PASS, 28 checks | +53.4 / +5.8 ps | 43.4 % of 2,933 against the flow's SPEF; 47.4 % against sign-off's | 902,791 |
| 1.1 | 86327c4 | R12 | PASS, 28 checks | +76.6 / +7.2 ps | 48.0 % of 2,921 | 853,644 |
| 1.2 | 3c08b15 | R14 | PASS, 28 checks for rex_engine and 29 for rex_engine_eco1 | +77.3 / +4.5 ps | 48.5 % of 2,924 | 858,330 |
| 1.3 | 67562c0 | R16 | PASS, 28 checks for rex_engine, 29 for rex_engine_eco1 and 29 for rex_engine_eco2 | +77.3 / +4.4 ps | 48.4 % of 2,925 | 858,324 |
| 1.4 | e584c32 | R19 | PASS, 28 checks for rex_engine and 29 each for rex_engine_eco1, rex_engine_eco2 and rex_engine_eco3 | +77.3 / +4.4 ps | 48.4 % of 2,925 | 858,328 |
| 1.5 | 71d76df (layout of 3d0085d) | R21 and R22, rebuilt clean by R23 | PASS, 28 checks | +80.9 / +6.0 ps | 46.2 % of 2,886 nets | 848,298 (R23) |

## Status and release 1.5

**Status: not signed off.** `signoff run signoff/rex_engine.toml` ends
SIGNOFF PASS (28 checks), but the design counts as signed off only when the project's
own checks pass and its targets are met. The wire-delay correlation fails at
46.2 % of 2,886 nets (`signoff/pending`), and the flow set-up misses the requirement
that it only tightens the kit's values, in the clock wires' placement
resistance.

Release 1.5 repairs the core reset crossing of the AHB slave. A request
raised as the core left a four-cycle reset could be performed and answered
ERROR, and a core reset shorter than an hclk period could pass unseen and
stall the bus until hresetn. The core now raises a reset flag that stays up
until the hclk side's view of it has come back, the hclk side answers ERROR
while it sees the flag, and the core accepts no request until the view has
fallen and its echo is low (specification, section 10.2; rex_engine
interface, section 7.2). The hclk side so sees every core reset at any
ratio of the two clocks, and no minimum in hclk cycles applies. The bench's
core reset race, within `+test=reset_core`, sweeps a STEP_LIMIT write, a
CTRL.RUN write and a staged bank write against four- to six-cycle core
resets, short resets at hclk 100 and 150 MHz and back-to-back resets, and
fails on release 1.4's slave (`make race-before`).

The release is laid out from the sources, which now hold what ECOs 1 and 3
patched into copies, rather than by a fourth ECO: the clock-wire floor of
the flow's set-up could only be restored by a new run. Run R20 laid the
block out with the kit's clock-wire resistance as that floor, and core_clk
then reached 390.7 ps of insertion and 94.9 ps of skew on the extraction
against 350 ps and 80 ps, because the tree builder and the branch balance
sized and padded the tree for wires twice as slow as they are. The set-up
therefore keeps the calibrated clock resistance, which misses the floor
(flow document, section 4). R20 also found that the scan stitch, once
hresetn had become a synchronous input, paired held AHB data of hclk with
the core_clk flops that take it and put 22 core_clk flops into the hclk
chain. The stitch now pairs only flops of one clock and treats core_rst_n
alone as an asynchronous reset port.

Run R21 built the base stages from an empty build folder and an empty HOME
at eight threads; its first timing ECO failed sign-off's slew check on one
99-load net. Run R22 ran the timing ECO again in a clone at commit 3d0085d
on a copy of R21's build, where the content stamps found every earlier stage
unchanged, and `make signoff` there ended SIGNOFF PASS with 28 checks. Own
checks on R22's layout: 11 of 12 pass, and wire_correlation fails at
46.2 %. `make handoff` on R22's layout read back 8 of 8 views. Run R23
rebuilt the release on a replaced machine from a fresh clone of 71d76df
with an empty build folder and an empty HOME, at eight threads (`make eco`,
`make signoff`, `make handoff`), and repeated every recorded figure of R21
and R22: SIGNOFF PASS with 28 checks, own checks 11 of 12, hand-off 8 of 8.
The integration notes give R23's port, clock, chain and power figures.
`make own-checks-bad` was not run on release 1.5's layout, which stays
open.

Listed weaknesses that remain, each in `doc/design_review.rst`:

- If core_clk stops while the core holds an access cut by an hclk reset and
  restarts after the first request after the reset, that request ends OKAY
  with the cut access's data (finding H10). The documents require core_clk
  to run, and no test covers it.
- The four-cycle minimum of hresetn rests on a model of a late synchronizer
  (finding H1), which the sign-off bench cannot reproduce.
- The core reset handshake is not proved formally, and no ratio with hclk
  faster than core_clk was run. Its pending bit, which keeps a further reset
  from lowering the flag on an old echo, is not seen at the ports at the
  tested clocks (findings K2 and K7).
- The proofs of two mutant survivors (section 4) rest on facts of
  rex_result, dispatch and intake that they assume, so sign-off still counts
  both as survivors.
- Power and IR drop rest on typical-only SRAM views, and DRC is judged on
  sampled windows.

## Sources and the earlier ECOs

Release 1.5 is laid out from the sources. rtl/, tb/, model/, constraints/
and design.json hold what ECO 1 (the ERR_COUNT register) and ECO 3 (hresetn
as a synchronous input of hclk) patched into copies for releases 1.2 to 1.4,
and the core reset handshake of the AHB slave. The RTL was last changed at
commit fd01058. An RTL change needs a reason from a report, a review finding
or a failing test, and its commit message gives it.

The ECOs' scripts, patches and sign-off configurations stay in the tree,
outside the build and CI: eco/, flow/eco1.tcl, flow/eco2.tcl, flow/eco3.tcl,
scripts/eco2_chains.tcl, scripts/eco2_whatif.tcl, scripts/eco2_plan.py,
scripts/eco2_hops.tcl, scripts/eco2_reset_proof.sh, scripts/eco3_reset_proof.sh,
scripts/reset_term.sh, scripts/reset_term.tcl, scripts/reset_term_check.py,
scripts/def_nets_diff.py, scripts/design_copy.py, scripts/eco_cones.py and
signoff/rex_engine_eco1.toml to signoff/rex_engine_eco3.toml. They run at
commit e584c32 (release 1.4), where `make eco3` rebuilds releases 1.1 to 1.4
and `make signoff` signs off all four layouts. `doc/design_review.rst`,
sections 5 to 7, keeps their reviews.

A functional ECO on release 1.4's layout was not chosen, because the
clock-wire floor of the flow's set-up can be restored only by a new run: an
ECO keeps the frozen design's scripts as they are so that make rebuilds its
database.

## Own checks

`make signoff` runs these on the final layout after `signoff run`
(scripts/signoff.sh), and `make own-checks-bad` runs each once on a faulty
input, where it must fail (scripts/own_checks_bad.sh, faulty databases from
scripts/bad_inputs.tcl). Results of run R22 (`runs/r22/own_checks_summary.txt`):

| Check | Limit | Figure on R22 | Result |
|---|---|---|---|
| scripts/clock_tree_check.tcl | insertion 350 ps, skew 80 ps at SS | 344.0 ps, 58.3 ps | pass |
| scripts/vt_share.tcl | SLVT at most 32 % | 16.33 % | pass |
| scripts/check_floorplan.tcl | outline, pins, macros, grid, layers, scan | 68 of 68; chains 1,716 to 1,717, hclk 96 | pass |
| scripts/wire_correlation.tcl | 95 % of nets within 10 % | 46.2 % of 2,886 | fail (signoff/pending) |
| scripts/cts_route_slack.tcl | drop within the CTS margin | -1.3 ps against 40 ps | pass |
| scripts/reset_paths.tcl | no reset-to-output path, func and shift | none | pass |
| scripts/scan_shift_sim.sh | every chain shifts in exactly its length | 8 chains, longest 1,717 | pass |
| scripts/reset_timing.tcl at SS, TT and FF | hresetn meets its budget | setup +801.9 / +919.3 / +980.7 ps, hold +36.6 / +24.2 / +13.4 ps | pass |
| scripts/scan_order.py | the hand-off order file matches the chains | written by make handoff | pass (handoff 8 of 8) |

`make own-checks-bad` was last run on ECO 3's layout of run R18, where it
caught 16 of 16. It was not run on R22's layout, and its fault for
scan:synchronizers was rewritten (a new buffer on the core reset
synchronizer's first stage, since the layout has no spare cell) without a
run, so that check's failure on a bad input is not yet seen for this
release.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `rex_engine` |
| `tb/` | self-checking top-level testbench, four-state reset bench, scan shift bench |
| `model/` | reference model, table builder and case generator |
| `tests/cases/` | generated test cases (`python3 model/gen_cases.py --out tests/cases`) |
| `tests/regress/` | patches that put back an earlier release's fault, for make race-before and f20-before |
| `tests/proofs/` | wrappers of the project's own Yosys proof of a mutant's equivalence |
| `constraints/` | SDC, by mode and interface |
| `flow/` | the ASAP7 baseline: set-up generator, shared settings and the stage hooks |
| `flow/rex_engine/` | the block's own settings, pin plan and SRAM placement |
| `scripts/` | the project's own checks, hand-off read-back and CI |
| `eco/eco1/` | ECO 1's patch (RTL, model, testbench), its gate patch and notes |
| `eco/eco2/` | ECO 2's notes and its scan plan (`plan.txt`, written by `make eco2-plan`) |
| `eco/eco3/` | ECO 3's patches (RTL, constraints, testbench) and notes |
| `signoff/` | sign-off configuration of the block, its shared part, locked limits, pending items, and the configurations of ECOs 1 to 3 (run at e584c32) |
| `doc/` | specification, interface, flow, correlation record, design review, integration notes |
| `runs/` | run table, run records, report excerpts, sign-off record |

## Tools

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, together with OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, KLayout,
Python 3 and the ASAP7 platform. Only `SIGNOFF PASS` from `signoff` counts as
signed off. No row of `signoff/pending` is a `tool:` row: every open item is
the design's or the flow's. `scripts/drc_windows.py` (run with
`$PYTHON_EXE`) counts the windows that sign-off's DRC runs judged. The
kit's SDFH views switch the SI timing arcs off under case analysis with
scan_en at 1 in the flow's own OpenSTA sessions, so ECO 2's hop check (at e584c32)
read each new scan hop with scan_en at 0, where the same unconditional arc
is timed. Sign-off's own shift mode does time the SI pins (its worst FF hold
there is a scan hop). This is a property of the views as the flow reads
them, not a `tool:` item.

## Commands

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's self-test and case check, the four-state reset
simulation, `signoff run signoff/rex_engine.toml --only lock,design,bench`,
the mutants and coverage, each at `-j 6`, and then `make race-before` and
`make f20-before`, in which the bench must fail on release 1.4's AHB slave
and on the hclk reset synchronizer of releases 1.0 to 1.3. Beside them, the
flow runs through global placement (`make place-gp`, at eight threads), and
the floorplan check, `signoff run --early`, the reset path check and the
static drop of the floorplan's grid (`make grid-ir`) then run side by side.
Cells are not yet on legal sites on the global-placement database, so the
floorplan check's SRAM overlap, tap and grid tests are left to `make check`
on `3_place.odb`; the CI log names them, and the grid's connection is
judged by `make grid-ir`. The run ends with a line of passed and failed
steps, and its logs are in `build/ci`.

CI aims at 20 minutes. From a fresh clone of commit 1b5446d with an empty
HOME, beside the timing ECO of run R22 (load average 10.78 at the end),
`.ci/run` passed 13 of 13 in 643 s; global placement took 537 s.

The whole run, from an empty build folder to GDS and the sign-off verdict, is:

    make signoff

Other targets:

| Target | Result |
|---|---|
| `make bench` | the twelve testbench runs in Verilator |
| `make cases` | regenerates `tests/cases/` from the model |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | flow stages under `build/flow`, each saving its database |
| `make place-gp` | global placement with the chains stitched, for CI |
| `make eco` | the timing ECO on the routed database (clock leaf slew, port buffers, slew, setup and hold), then its final report and GDS: the product |
| `make signoff` | the product through `signoff run` and the own checks |
| `make own-checks-bad` | each own check on a faulty input |
| `make race-before`, `make f20-before` | the bench on release 1.4's AHB slave and on the hclk reset synchronizer of releases 1.0 to 1.3 (patches in `tests/regress`), where the runs that hold their checks must fail with the fault |
| `make correlation-split` | the correlation record's split of the wire-delay error, after `make signoff`, in `build/correlation` |
| `make handoff` | GDS, LEF, Liberty at SS, FF and TT (one session each), netlists, SPEF, SDC and the scan order file of the product in `build/handoff`, each read back |
| `make handoff-compare REFERENCE_LEF=...` | the LEF's pins and size against an earlier release's LEF |
| `make check` | floorplan, pin, macro, grid, layer and scan checks on the placed database |
| `make grid-ir` | static drop of the floorplan's grid with the specified macro powers |
| `make images`, `make layout-image`, `make bank-paths` | the README picture and the AHB slave's region (`runs/ahb_region.png`), a picture of any database, and the bank path report |
| `make count-wrap`, `make hclk-first` | ERR_COUNT across 2^32 by a preset of the counter, and a read of it in the first hclk cycle after hresetn rises |
| `make proof-tbl-read` | the Yosys proof that one mutant of rex_cfg changes no output |
| `make proof-pack-class`, `make proof-lane-turn` | proofs that a mutant of rex_intake and one of rex_lane change no output, each under facts that it assumes and does not prove (`doc/design_review.rst`, section 4) |

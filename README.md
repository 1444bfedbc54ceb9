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

The picture (`make eco1-images`) shows ECO 1's final layout of run R14: SRAM
macros in dark grey, the cells of each unit in its own colour (configuration
in purple, class map in cyan, intake in blue, AHB slave in pink, dispatch in
orange, lanes in green, capture in red, backtracking in brown, result in
olive), the other cells in light grey and ECO 1's 223 new cells in black,
beside rex_cfg and, seven of them, by the result stream on the east edge.
`runs/eco1_region.png` shows the region beside rex_cfg alone.

## Targets and results

The product is ECO 1's layout (`build/flow/results/asap7/rex_engine/eco1`),
release 1.2. Each figure names the run that made it. R14 is the release run
of release 1.2, commit 3c08b15; its record is `runs/r14_release_1_2.rst`,
ECO 1's own record is `runs/r13_eco1.rst`, and `runs/runs.rst` lists every
run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk setup slack, func, SS / TT / FF | at least 0 at 1.25 ns | +77.3 / +220.7 / +300.0 ps | R14 sign-off |
| core_clk hold slack, func, SS / TT / FF | at least 0 | +21.7 / +10.9 / +4.5 ps | R14 sign-off |
| hclk setup slack, func, SS / FF | at least 0 at 2.5 ns | +745.5 / +967.2 ps | R14 sign-off |
| hclk hold slack, func, SS / FF | at least 0 | +39.5 / +12.8 ps | R14 sign-off |
| Setup slack, shift, SS / FF | at least 0 at 10 ns | +930.7 / +1,095.1 ps (reset paths under set_max_delay); core_clk +5,710.9 / +5,826.9 ps | R14 sign-off |
| Hold slack, shift, SS / FF | at least 0 | +21.7 / +4.5 ps | R14 sign-off |
| Port budgets (job 500 ps, res 625 ps, AHB 1,250 ps) | in the SDC | in the SDC and met: the worst setup path runs from res_ready to `u_result.res_data[36]` at +77.3 ps | R14 sign-off |
| FF hold at every stage | positive | +13.2 ps after the tree, +10.1 at global route, +3.1 extracted, +7.2 after the timing ECO, +4.5 after ECO 1 (a new scan hop, `u_cfg.err_count[31]` to `err_count[4]`) | R14 flow reports and sign-off |
| core_clk insertion / skew, every sink with the SRAM clock pins and the 34 new flops, SS | 350 ps / 80 ps | 336.1 ps / 56.3 ps | R14, clock_tree_check |
| core_clk mean latency / skew, sign-off's count | none set | 288.6 ps / 49.2 ps | R14 sign-off |
| Clock pin slew at TT | at most 60 ps | 44.9 ps | R14 sign-off |
| SLVT share of instances | at most 32 % | 11.85 % | R14, vt_share |
| Outline | 1.3:1, 52 % utilization, die at most 37,477 um2 | core 218.862 x 167.400 um, 1.307:1; 52.0 % at the floorplan, 54.6 % placed with repair cells; die 37,476.5 um2 | R14, floorplan check and sign-off |
| Routing layers | signals M1 to M7, power M8 and M9 | no signal above M7; 602,463 um of wire (M2 85,473, M3 158,605, M4 159,626, M5 93,474, M6 89,733, M7 15,551) and 858,330 vias; supply mesh on M8 and M9, landing straps on M7 | R14 sign-off |
| Static IR drop per rail | at most 2 % | 0.96 % (6.7 mV) at TT on the workload's power, an estimate on typical-only SRAM views; 0.60 % at floorplan (make grid-ir) | R14 sign-off; R08 for grid-ir |
| Estimated against extracted wire delay, nets over 50 um | within 10 % on 95 % | 48.5 % of 2,924 nets (open, section below) | R14, wire_correlation |
| CTS-to-route slack drop, 500 worst endpoints | within the 40 ps CTS margin | 10.6 ps worst on 485 of them; the 15 whose path runs through ECO 1's cells are listed apart | R14, cts_route_slack |
| Cell count | planned 50,000, corrected to 69,223 by the lane-count rule | 68,931 at the patched sources' synthesis by sign-off's count; 61,899 logic cells (buffers and ties aside); 72,088 placed | R14 sign-off |
| Scan rate, DFA steps per lane per 1,000 cycles | at least 950 | 979 (3 lanes, 2,936 in all) | R14 sign-off bench |
| Intake rate, bytes per 1,000 cycles | at least 3,800 | 3,974 | R14 sign-off bench |
| Mutants caught, patched copy | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20; probe draws with `--seed 1` to `3` after the release caught 25, 26 and 26 of 30 (survivors listed in `doc/design_review.rst`, section 4, still open) | R14 sign-off; probe on R14's sources |
| RTL coverage, lines and branches, patched copy | 90 % | 100 % of 1,423, 100 % of 640 | R14 sign-off |
| DRC | no class beyond a stock block's | no judged marker in 17 draws of 79 windows (sign-off's and `--seed 3` to `18`), 249 distinct windows of the die's 391, 142 not checked; markers only in the 18 rules that stock blocks break too | R14 sign-off and draws |
| LVS, routing, antennas, grid | clean | clean | R14 sign-off |
| Power, workload at TT | none set | 62.95 mW, 50.23 mW of it in the SRAMs (estimate, typical-only SRAM views) | R14 sign-off |
| ECO 1: cells moved, added, removed | 0; 223 to 263 (the patch and at most 40 repair buffers); 0 | 0; 223; 0; 388 nets rerouted | R14, rex_engine_eco1 sign-off |
| ECO 1: equivalence with the patched sources | proved | 12,107 of 12,107 registers and 101 outputs | R14, rex_engine_eco1 sign-off |

Release history:

| Release | Commit | Run | Sign-off | core_clk setup SS / hold FF | Wire delay within 10 % | Vias |
|---|---|---|---|---|---|---|
| 1.0 | f1db500 (layout of e5844ea) | R08, rebuilt clean by R10 | PASS, 28 checks | +53.4 / +5.8 ps | 43.4 % of 2,933 against the flow's SPEF; 47.4 % against sign-off's | 902,791 |
| 1.1 | 86327c4 | R12 | PASS, 28 checks | +76.6 / +7.2 ps | 48.0 % of 2,921 | 853,644 |
| 1.2 | 3c08b15 | R14 | PASS, 28 checks for rex_engine and 29 for rex_engine_eco1 | +77.3 / +4.5 ps | 48.5 % of 2,924 | 858,330 |

## Status and release 1.2

**Status: not signed off.** Both sign-off runs end `SIGNOFF PASS`, but the
design counts as signed off only when the project's own checks pass as well,
and two of them fail (below). Run R14 built both layouts with `make signoff` in
a fresh clone of commit 3c08b15, placed beside the locked limits, with an
empty build folder and an empty HOME, at eight threads, in 2 h 13 min. It
rebuilt release 1.1's layout, whose DEF equals R12's past its header, and
signed it off (`SIGNOFF PASS rex_engine: 28 passed`), then built ECO 1 on it
and signed that off (`SIGNOFF PASS rex_engine_eco1: 29 passed`), both in
func and shift at SS, TT and FF with the lock judged. ECO 1 met its own
goals: no cell moved, resized or removed, 223 cells added (the gate patch
alone), 388 nets rerouted, and sign-off's equivalence check proved the layout
against the patched sources' own synthesis. `signoff run
signoff/rex_engine_eco1.toml --release` on R14's own layout ended `SIGNOFF
PASS rex_engine_eco1: 30 passed`, its record check passing 22 of 22 items
against `runs/signoff.csv`. `make handoff`, rebuilt from ECO 1's layout, read its views back 7 of 7, and its LEF has
release 1.1's 249 pins and size (`make handoff-compare`). The hand-off, the
own-check faults and the further DRC draws ran on a second clone's copy of
the layout, whose DEF equals R14's (`runs/r14_release_1_2.rst`, section 1).

Two own checks fail on ECO 1's layout and stand in `signoff/pending` at
their figures: the wire-delay correlation, at 48.5 % (release 1.1: 48.0 %),
and the floorplan check's chain balance, which ECO 1 breaks by splicing 33
flops into the chain that passes them (chain 2 at 1,744 flops against 1,710
to 1,712).

Release 1.2 carries ECO 1, the ERR_COUNT register (specification, section
5.3), as a functional ECO on release 1.1's layout. `make` still rebuilds
release 1.1's layout unchanged (`make eco`), and `make eco1` joins the
patch to it. ECO 1's gate patch reads its counter's reset from the reset
synchronizer's flop, whose added load makes job_ready and res_valid 23.7 ps
later at SS (391 ps of setup slack remain); a later ECO should take the
released reset tree instead (`runs/r14_release_1_2.rst`, section 3). The
commits after 3c08b15 change documents, run records, the pictures,
`runs/signoff.csv` as R14's sign-off wrote it, the text of
`signoff/pending` and a comment in `signoff/rex_engine_eco1.toml`; no flow
stage reads any of them, so a fresh clone of the release builds the same
layout. `make handoff` builds the views for chip integration from the
product layout, and `doc/integration.rst` gives what the chip needs from
them.

## RTL freeze and ECO 1

The RTL is frozen at commit 5842e2a, the last commit that changed `rtl/`.
Since then `design.json` has changed only in its list of bench runs (the
latency run in place of the backtracking one, which `+test=capture` now
covers) and in the path of the flow's configuration. Run R08 synthesized the
RTL to 69,210 cells by sign-off's count (12,073 flops), in a core of
218.862 x 167.400 um and a die of 221.022 x 169.560 um (37,476.5 um2) as the
floorplan script derives them. An RTL change needs a reason from a report, a
review finding or a failing test, and its commit message gives it.

ECO 1 adds the ERR_COUNT register (specification, section 5.3) without
touching `rtl/`, `tb/` or `model/`. Its patch in `eco/eco1` is applied by
make to a copy under `build/eco1/src`, which is synthesized with the base
settings and proved against the layout by sign-off's equivalence check, and
its gate patch is joined to the released routed database by
`flow/eco1.tcl`. `eco/eco1/notes.rst` describes the patch and the ECO's
steps, and `signoff/rex_engine_eco1.toml` judges the result with the same
locked limits, a `[frozen]` table and the ECO's own goals.

## Own checks

`make signoff` runs these on ECO 1's layout after both `signoff run`s
(scripts/signoff.sh), and `make own-checks-bad` runs each once on a faulty
copy of that layout, where it must fail (scripts/own_checks_bad.sh, with the
faults written by scripts/bad_inputs.tcl).

| Check | Limit | Figure on R14 | Result on R14 | On its faulty input (R14) |
|---|---|---|---|---|
| scripts/clock_tree_check.tcl | insertion 350 ps, skew 80 ps at SS | 336.1 ps, 56.3 ps | pass | caught (skew 347.8 ps) |
| scripts/vt_share.tcl | SLVT at most 32 % | 11.85 % | pass | caught (47.11 %) |
| scripts/check_floorplan.tcl | outline, pins, macros, grid, layers, scan | 66 of 67 tests; scan:balance fails, chains 1,710 to 1,744 flops | fail (signoff/pending) | caught (pins off their edge) |
| scripts/grid_ir.tcl | static drop at floorplan within 2 % | 0.51 % VDD, 0.60 % VSS (R08, same grid) | pass | caught (5.21 %) |
| scripts/wire_correlation.tcl | 95 % of nets within 10 % | 48.5 % of 2,924 nets | fail (signoff/pending) | caught (0.4 %) |
| scripts/cts_route_slack.tcl | drop within the CTS margin | 10.6 ps against 40 ps on 485 endpoints, 15 through ECO 1's cells listed apart | pass | caught (798.2 ps) |
| scripts/reset_paths.tcl | no reset-to-output path, func and shift | no path in func, none in shift | pass | caught (paths in shift) |
| scripts/scan_shift_sim.sh | every chain shifts in exactly its length | 8 chains, the longest 1,744 flops | pass | caught (chain 0 broken) |

`make own-checks-bad` caught 8 of 8 on the second clone's copy of R14's layout (`runs/r14_release_1_2.rst`, section 1). The wire_correlation fault is a SPEF with doubled
resistance, so it does not pass through the script's own extraction with
the kit's cut resistance, which runs when no SPEF is given (on R08's layout
that extraction gave the 47.4 % that sign-off's SPEF gives).
scripts/correlation_split.py, the record's analysis, stops with a FAIL line
on a cut-short geometry file, and scripts/lef_pins_compare.py fails on a LEF
with one pin moved by 0.216 um.

scripts/cts_route_slack.tcl times the CTS database against the routed one.
An endpoint whose routed worst path runs through a cell that ECO 1 added
carries logic that the CTS database never timed (the OR gate in front of
`u_cfg.rsp_rdata`), so it is printed apart and not judged; with them the
worst drop would read 58.0 ps.

A check passes its faulty input only if it fails with the failure line that
the fault should cause; a crash or a failure for another reason counts as a
miss. The faulty inputs are: an SRAM clock pin moved ahead of the trunk, two
cells in five swapped to SLVT, the die widened by a fifth, ten times the
logic power on the floorplan's grid, the extracted resistance doubled, the
extracted capacitance tripled, shift mode with the resets left free, and one
scan input tied low.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `rex_engine` |
| `tb/` | self-checking top-level testbench, four-state reset bench, scan shift bench |
| `model/` | reference model, table builder and case generator |
| `tests/cases/` | generated test cases (`python3 model/gen_cases.py --out tests/cases`) |
| `constraints/` | SDC, by mode and interface |
| `flow/` | the ASAP7 baseline: set-up generator, shared settings and the stage hooks |
| `flow/rex_engine/` | the block's own settings, pin plan and SRAM placement |
| `scripts/` | the project's own checks, hand-off read-back and CI |
| `eco/eco1/` | ECO 1's patch (RTL, model, testbench), its gate patch and notes |
| `signoff/` | sign-off configurations of the block and of ECO 1, their shared part, locked limits, pending items |
| `doc/` | specification, interface, flow, correlation record, design review, integration notes |
| `runs/` | run table, run records, report excerpts, sign-off record |

## Tools

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, together with OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, KLayout,
Python 3 and the ASAP7 platform. Only `SIGNOFF PASS` from `signoff` counts as
signed off. No row of `signoff/pending` is a `tool:` row: every open item is
the design's or the flow's. `scripts/drc_windows.py` (run with
`$PYTHON_EXE`) counts the windows that sign-off's DRC runs judged, and
`scripts/eco_cones.py` gives the structural twins between the released
netlist and the patched sources' synthesis that ECO 1's notes quote.

## Commands

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's self-test and case check, the four-state reset
simulation, `signoff run signoff/rex_engine.toml --only lock,design,bench`,
the mutants and coverage, each at `-j 6`, then builds ECO 1's patched copy
(`make eco1-src`) and runs its model self-test and `signoff run
signoff/rex_engine_eco1.toml --only lock,design,bench`, mutants and coverage
on it. Beside them, the flow runs through global placement (`make
place-gp`, at eight threads), and the floorplan check, `signoff run
--early`, the reset path check and the static drop of the floorplan's grid
(`make grid-ir`) then run side by side. Cells are not yet on legal sites on
the global-placement database, so the floorplan check's SRAM overlap, tap
and grid tests are left to `make check` on `3_place.odb`; the CI log names
them, and the grid's connection is judged by `make grid-ir`. The run ends
with a line of passed and failed steps, and its logs are in `build/ci`.

CI aims at 20 minutes. From a fresh clone of commit a85f2f8, with an empty
HOME, on 15 cores with no other job (load average 3.10 at the end), it
passed in 592 s by its own count: 16 passed, 0 failed. Global placement took
508 s beside the signoff steps, of which the two mutant runs took 210 s and
219 s. From a fresh clone of 4e8a216, with two flow runs on the machine
(load average 20.60 at the end), it passed in 688 s. CI's own run on a clean
checkout of 4cf065b passed in 513 s.

The whole run, from an empty build folder to GDS and the sign-off verdict, is:

    make signoff

Other targets:

| Target | Result |
|---|---|
| `make bench` | the twelve testbench runs in Verilator |
| `make cases` | regenerates `tests/cases/` from the model |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | flow stages under `build/flow`, each saving its database |
| `make place-gp` | global placement with the chains stitched, for CI |
| `make eco` | the timing ECO on the routed database (clock leaf slew, port buffers, slew, setup and hold), then its final report and GDS: release 1.1's layout |
| `make eco1-src`, `make eco1-synth` | ECO 1's patched copy of the sources in `build/eco1/src`, and its synthesis with the base settings |
| `make eco1` | ECO 1's gate patch on release 1.1's layout, then its final report and GDS: the product |
| `make signoff` | both layouts through `signoff run` and the own checks on ECO 1's layout |
| `make own-checks-bad` | each own check on a faulty input |
| `make correlation-split` | the correlation record's split of the wire-delay error, after `make signoff`, in `build/correlation` |
| `make handoff` | GDS, LEF, Liberty at SS, FF and TT (one session each), netlists, SPEF and SDC of ECO 1's layout in `build/handoff`, each read back |
| `make handoff-compare REFERENCE_LEF=...` | the LEF's pins and size against an earlier release's LEF |
| `make check` | floorplan, pin, macro, grid, layer and scan checks on the placed database |
| `make grid-ir` | static drop of the floorplan's grid with the specified macro powers |
| `make eco1-images`, `make layout-image`, `make bank-paths` | the README picture and the ECO region's, a picture of any database, and the bank path report |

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

The picture (`make layout-image LAYOUT_DB=...`) shows the ECO's final layout
of run R08: SRAM macros in dark grey, the flops of each unit in its own colour
(configuration in purple, class map in cyan, intake in blue, AHB slave in
pink, dispatch in orange, lanes in green, capture in red, backtracking in
brown, result in olive) and the other cells in light grey. Run R12 has the
same placement up to its ECO's 15 new cells, and new wiring.

## Targets and results

Each figure names the run that made it. R12 is the release run of release
1.1, commit 86327c4; its record is `runs/r12_release_1_1.rst`, and
`runs/runs.rst` lists every run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk setup slack, func, SS / TT / FF | at least 0 at 1.25 ns | +76.6 / +225.7 / +301.7 ps | R12 sign-off |
| core_clk hold slack, func, SS / TT / FF | at least 0 | +21.7 / +14.1 / +7.2 ps | R12 sign-off |
| hclk setup slack, func, SS / FF | at least 0 at 2.5 ns | +745.5 / +967.2 ps | R12 sign-off |
| hclk hold slack, func, SS / FF | at least 0 | +39.5 / +12.8 ps | R12 sign-off |
| Setup slack, shift, SS / FF | at least 0 at 10 ns | +930.6 / +1,095.1 ps (reset paths under set_max_delay); core_clk +5,710.1 / +5,826.5 ps | R12 sign-off |
| Hold slack, shift, SS / FF | at least 0 | +21.7 / +7.2 ps | R12 sign-off |
| Port budgets (job 500 ps, res 625 ps, AHB 1,250 ps) | in the SDC | in the SDC and met: the worst setup path runs from res_ready to `u_result.res_data[36]` at +76.6 ps | R12 sign-off |
| FF hold at every stage | positive | +13.2 ps after the tree, +10.1 at global route, +3.1 extracted, +7.2 after the ECO | R12 flow reports |
| core_clk insertion / skew, every sink with the SRAM clock pins, SS | 350 ps / 80 ps | 336.0 ps / 56.2 ps | R12, clock_tree_check |
| core_clk mean latency / skew, sign-off's count | none set | 288.4 ps / 49.1 ps | R12 sign-off |
| Clock pin slew at TT | at most 60 ps | 43.3 ps | R12 sign-off |
| SLVT share of instances | at most 32 % | 11.78 % | R12, vt_share |
| Outline | 1.3:1, 52 % utilization, die at most 37,477 um2 | core 218.862 x 167.400 um, 1.307:1; 52.0 % at the floorplan, 54.5 % placed with repair cells; die 37,476.5 um2 | R12, floorplan check and sign-off |
| Routing layers | signals M1 to M7, power M8 and M9 | no signal above M7; 599,413 um of wire (M2 85,116, M3 157,793, M4 158,576, M5 92,940, M6 89,459, M7 15,529) and 853,644 vias; supply mesh on M8 and M9, landing straps on M7 | R12 sign-off |
| Static IR drop per rail | at most 2 % | 0.96 % (6.7 mV) at TT on the workload's power; 0.60 % at floorplan (make grid-ir) | R12 sign-off; R08 for grid-ir |
| Estimated against extracted wire delay, nets over 50 um | within 10 % on 95 % | 48.0 % of 2,921 nets (open, section below) | R12, wire_correlation |
| CTS-to-route slack drop, 500 worst endpoints | within the 40 ps CTS margin | 10.7 ps worst, -0.0 ps at the 99th percentile | R12, cts_route_slack |
| Cell count | planned 50,000, corrected to 69,223 by the lane-count rule | 69,210 at synthesis by sign-off's count; 62,157 logic cells (buffers and ties aside); 71,865 placed | R12 sign-off |
| Scan rate, DFA steps per lane per 1,000 cycles | at least 950 | 979 (3 lanes, 2,936 in all) | R12 sign-off bench |
| Intake rate, bytes per 1,000 cycles | at least 3,800 | 3,974 | R12 sign-off bench |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | R12 sign-off |
| RTL coverage, lines and branches | 90 % | 100 % of 1,414, 100 % of 635 | R12 sign-off |
| DRC | no class beyond a stock block's | no judged marker in five draws of 79 windows (sign-off's and `--seed 3` to `6`), 199 distinct windows of the die's 391; markers only in rules that stock blocks break too | R12 sign-off |
| LVS, routing, antennas, grid | clean | clean | R12 sign-off |
| Power, workload at TT | none set | 62.89 mW, 50.23 mW of it in the SRAMs | R12 sign-off |

Release history:

| Release | Commit | Run | Sign-off | core_clk setup SS / hold FF | Wire delay within 10 % | Vias |
|---|---|---|---|---|---|---|
| 1.0 | f1db500 (layout of e5844ea) | R08, rebuilt clean by R10 | PASS, 28 checks | +53.4 / +5.8 ps | 43.4 % of 2,933 against the flow's SPEF; 47.4 % against sign-off's | 902,791 |
| 1.1 | 86327c4 | R12 | PASS, 28 checks | +76.6 / +7.2 ps | 48.0 % of 2,921 | 853,644 |

## Status and release 1.1

**Status: signed off.** Run R12 built the layout with `make signoff` in a
fresh clone of commit 86327c4, placed beside the locked limits, with an
empty build folder and an empty HOME, at eight threads. Sign-off ended
`SIGNOFF PASS rex_engine: 28 passed` in func and shift at SS, TT and FF, the
lock check judging the locked limits, with the die at 37,476.5 um2 within
the outline goal of 37,477 um2. `signoff run signoff/rex_engine.toml
--release` ended `SIGNOFF PASS rex_engine: 29 passed`, its record check
passing 22 of 22 items against `runs/signoff.csv`; it ran, with `make
handoff` and four further DRC draws, on a second clone's copy of the layout,
whose DEF equals R12's line for line past its header
(`runs/r12_release_1_1.rst`, section 1). Every own check passes but the
wire-delay correlation, which stands in `signoff/pending` at its best
figure, 48.0 %.

Release 1.1 routes the long nets on M4 to M7 (layer adjustments taken from
the split of the wire-delay error), extracts with the kit's cut resistance,
and routes every net again in the ECO. The correlation record
(`doc/correlation.rst`) gives the split, the attempts and what limits the
figure: the extracted capacitance per um of each net, which the wiring
around it sets and a per-layer value cannot follow. The commits after
86327c4 change documents, run records, `runs/signoff.csv` as R12's
sign-off wrote it, the own row of `signoff/pending` and
`scripts/drc_windows.py`; no flow stage reads any of them, so a fresh clone
of the release builds the same layout. `make handoff` builds the views for chip integration
from the layout, and `doc/integration.rst` gives what the chip needs from
them.

## RTL freeze

The RTL is frozen at commit 5842e2a, the last commit that changed `rtl/`.
Since then `design.json` has changed only in its list of bench runs (the
latency run in place of the backtracking one, which `+test=capture` now
covers) and in the path of the flow's configuration. Run R08 synthesized the
RTL to 69,210 cells by sign-off's count (12,073 flops), in a core of
218.862 x 167.400 um and a die of 221.022 x 169.560 um (37,476.5 um2) as the
floorplan script derives them. An RTL change needs a reason from a report, a
review finding or a failing test, and its commit message gives it.

## Own checks

`make signoff` runs these after `signoff run` (scripts/signoff.sh), and
`make own-checks-bad` runs each once on a faulty copy of the layout, where it
must fail (scripts/own_checks_bad.sh, with the faults written by
scripts/bad_inputs.tcl).

| Check | Limit | Figure on R12 | Result on R12 | On its faulty input (R12) |
|---|---|---|---|---|
| scripts/clock_tree_check.tcl | insertion 350 ps, skew 80 ps at SS | 336.0 ps, 56.2 ps | pass | caught (skew 347.8 ps) |
| scripts/vt_share.tcl | SLVT at most 32 % | 11.78 % | pass | caught (47.07 %) |
| scripts/check_floorplan.tcl | outline, pins, macros, grid, layers, scan | 67 of 67 tests on the ECO's layout | pass | caught (pins off their edge) |
| scripts/grid_ir.tcl | static drop at floorplan within 2 % | 0.51 % VDD, 0.60 % VSS (R08, same grid) | pass | caught (5.21 %) |
| scripts/wire_correlation.tcl | 95 % of nets within 10 % | 48.0 % of 2,921 nets | fail | caught (0.4 %) |
| scripts/cts_route_slack.tcl | drop within the CTS margin | 10.7 ps against 40 ps | pass | caught (798.3 ps) |
| scripts/reset_paths.tcl | no reset-to-output path, func and shift | no path in func, none in shift | pass | caught (paths in shift) |
| scripts/scan_shift_sim.sh | every chain shifts in exactly its length | 8 chains, the longest 1,711 flops | pass | caught (chain 0 broken) |

`make own-checks-bad` on R12's layout caught 8 of 8. The wire_correlation
fault is a SPEF with doubled resistance, so it does not pass through the
script's own extraction with the kit's cut resistance, which runs when no
SPEF is given (on R08's layout that extraction gave the 47.4 % that
sign-off's SPEF gives). scripts/correlation_split.py, the record's
analysis, stops with a FAIL line on a cut-short geometry file.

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
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, flow, correlation record, design review, integration notes |
| `runs/` | run table, run records, report excerpts, sign-off record |

## Tools

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, together with OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, KLayout,
Python 3 and the ASAP7 platform. Only `SIGNOFF PASS` from `signoff` counts as
signed off. No row of `signoff/pending` is a `tool:` row: every open item is
the design's or the flow's. `scripts/drc_windows.py` (run with
`$PYTHON_EXE`) counts the windows that sign-off's DRC runs judged.

## Commands

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's self-test and case check, the four-state reset
simulation, `signoff run signoff/rex_engine.toml --only lock,design,bench`,
the mutants and coverage, each at `-j 6`. Beside them, the flow runs through
global placement (`make place-gp`, at eight threads), and the floorplan
check, `signoff run --early`, the reset path check and the static drop of the
floorplan's grid (`make grid-ir`) then run side by side. Cells are not yet on
legal sites on the global-placement database, so the floorplan check's SRAM
overlap, tap and grid tests are left to `make check` on `3_place.odb`; the
CI log names them, and the grid's connection is judged by `make grid-ir`. The
run ends with a line of passed and failed steps, and its logs are in
`build/ci`.

CI aims at 20 minutes. From a fresh clone of commit b79f7e8, with an empty
HOME, on 15 cores with no other job (load average 3.41 at the end), it
passed in 491 s by its own count: 11 passed, 0 failed. Global placement
took 413 s beside the signoff steps (the mutants 207 s of them), and the
floorplan check, the longest of the checks that follow it, 78 s. CI's own
run on a clean checkout of f1db500 passed in 843 s.

The whole run, from an empty build folder to GDS and the sign-off verdict, is:

    make signoff

Other targets:

| Target | Result |
|---|---|
| `make bench` | the twelve testbench runs in Verilator |
| `make cases` | regenerates `tests/cases/` from the model |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | flow stages under `build/flow`, each saving its database |
| `make place-gp` | global placement with the chains stitched, for CI |
| `make eco` | the ECO on the routed database (clock leaf slew, port buffers, slew, setup and hold), then its final report and GDS |
| `make signoff` | the ECO's layout through `signoff run` and the own checks |
| `make own-checks-bad` | each own check on a faulty input |
| `make correlation-split` | the correlation record's split of the wire-delay error, after `make signoff`, in `build/correlation` |
| `make handoff` | GDS, LEF, Liberty at SS, FF and TT (one session each), netlists, SPEF and SDC in `build/handoff`, each read back |
| `make check` | floorplan, pin, macro, grid, layer and scan checks on the placed database |
| `make grid-ir` | static drop of the floorplan's grid with the specified macro powers |
| `make layout-image`, `make bank-paths` | the README picture and the bank path report |

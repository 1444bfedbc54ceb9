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
brown, result in olive) and the other cells in light grey.

## Targets and results

Each figure names the run that made it. R08 is the release run of the
commit tagged `v1.0`; its record is `runs/r08_calibrated_flow.rst`, and
`runs/runs.rst` lists every run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk setup slack, func, SS / TT / FF | at least 0 at 1.25 ns | +53.4 / +198.1 / +272.3 ps | R08 sign-off |
| core_clk hold slack, func, SS / TT / FF | at least 0 | +23.3 / +14.7 / +5.8 ps | R08 sign-off |
| hclk setup slack, func, SS / FF | at least 0 at 2.5 ns | +747.2 / +966.8 ps | R08 sign-off |
| hclk hold slack, func, SS / FF | at least 0 | +38.5 / +12.7 ps | R08 sign-off |
| Setup slack, shift, SS / FF | at least 0 at 10 ns | +937.7 / +1,096.1 ps (reset paths under set_max_delay); core_clk +5,720.6 / +5,822.7 ps | R08 sign-off |
| Hold slack, shift, SS / FF | at least 0 | +23.3 / +5.8 ps | R08 sign-off |
| Port budgets (job 500 ps, res 625 ps, AHB 1,250 ps) | in the SDC | in the SDC and met: the worst setup path runs from res_ready to `u_result.res_data[36]` at +53.4 ps | R08 sign-off |
| core_clk insertion / skew, every sink with the SRAM clock pins, SS | 350 ps / 80 ps | 333.3 ps / 55.9 ps | R08, clock_tree_check |
| core_clk mean latency / skew, sign-off's count | none set | 284.8 ps / 50.8 ps | R08 sign-off |
| Clock pin slew at TT | at most 60 ps | 45.8 ps | R08 sign-off |
| SLVT share of instances | at most 32 % | 11.78 % | R08, vt_share |
| Outline | 1.3:1, 52 % utilization, die at most 37,477 um2 | core 218.862 x 167.400 um, 1.307:1; 52.0 % at the floorplan, 54.5 % placed with repair cells; die 37,476.5 um2 | R08, floorplan check and sign-off |
| Routing layers | signals M1 to M7, power M8 and M9 | no signal above M7 (5,648 um of wire on M7); supply mesh on M8 and M9, landing straps on M7 | R08 sign-off |
| Static IR drop per rail | at most 2 % | 0.96 % (6.7 mV) at TT on the workload's power; 0.60 % at floorplan (make grid-ir) | R08 sign-off |
| Estimated against extracted wire delay, nets over 50 um | within 10 % on 95 % | 43.4 % of 2,933 nets (open) | R08, wire_correlation |
| CTS-to-route slack drop, 500 worst endpoints | within the 40 ps CTS margin | 33.3 ps worst, 27.5 ps at the 99th percentile | R08, cts_route_slack |
| Cell count | planned 50,000, corrected to 69,223 by the lane-count rule | 69,210 at synthesis by sign-off's count; 62,157 logic cells (buffers and ties aside); 71,871 placed | R08 sign-off |
| Scan rate, DFA steps per lane per 1,000 cycles | at least 950 | 979 (3 lanes, 2,936 in all) | R08 sign-off bench |
| Intake rate, bytes per 1,000 cycles | at least 3,800 | 3,974 | R08 sign-off bench |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | R08 sign-off |
| RTL coverage, lines and branches | 90 % | 100 % of 1,414, 100 % of 635 | R08 sign-off |
| DRC | no class beyond a stock block's | no judged marker on 79 of 391 windows and none on 79 windows of a second draw (`--seed 2`) | R08 sign-off |
| LVS, routing, antennas, grid | clean | clean | R08 sign-off |
| Power, workload at TT | none set | 62.90 mW, 50.23 mW of it in the SRAMs | R08 sign-off |

## Status and release 1.0

**Status: signed off.** Run R08 built the layout from a fresh clone with an
empty build folder and an empty HOME (commit 8fcb6a0, through the routed
database), its ECO ran again at commit e5844ea after the first sign-off
failed on clock slew, and sign-off of the ECO's layout then ended
`SIGNOFF PASS rex_engine: 27 passed` in func and shift at SS, TT and FF,
with the die at 37,476.5 um2 within the outline goal of 37,477 um2.
`signoff run signoff/rex_engine.toml --release` on the same layout ended
`SIGNOFF PASS rex_engine: 28 passed`, its record check holding the figures
of `runs/signoff.csv`. Every own check passes but the wire-delay
correlation (43.4 % of nets over 50 um within 10 %, against 95 %), which
three fits have missed. It stands in `signoff/pending` with its best
figure and cause, and the correlation record (`doc/correlation.rst`) gives
the method and the fits.

Release 1.0 is the commit tagged `v1.0`. Its layout and sign-off are those
of run R08 at commit e5844ea. The commits after e5844ea change documents,
run records, the own-check rows of `signoff/pending` and the sign-off
script's tally of the verdict line (c78613b, which had counted R08's pass as
a failure). None of them is read by a flow stage or by a sign-off check, so
a fresh clone of the release builds and judges the same layout.
`make handoff` builds the views for chip integration from that layout, and
`doc/integration.rst` gives what the chip needs from them.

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

| Check | Limit | Figure on R08 | Result on R08 | On its faulty input |
|---|---|---|---|---|
| scripts/clock_tree_check.tcl | insertion 350 ps, skew 80 ps at SS | 333.3 ps, 55.9 ps | pass | caught (skew 345.0 ps) |
| scripts/vt_share.tcl | SLVT at most 32 % | 11.78 % | pass | caught (47.07 %) |
| scripts/check_floorplan.tcl | outline, pins, macros, grid, layers, scan | 67 of 67 tests on the ECO's layout | pass | caught (pins off their edge) |
| scripts/grid_ir.tcl | static drop at floorplan within 2 % | 0.51 % VDD, 0.60 % VSS | pass | caught (5.21 %) |
| scripts/wire_correlation.tcl | 95 % of nets within 10 % | 43.4 % of 2,933 nets | fail | caught (0.5 %) |
| scripts/cts_route_slack.tcl | drop within the CTS margin | 33.3 ps against 40 ps | pass | caught (762.8 ps) |
| scripts/reset_paths.tcl | no reset-to-output path, func and shift | no path in func, none in shift | pass | caught (paths in shift) |
| scripts/scan_shift_sim.sh | every chain shifts in exactly its length | 8 chains, the longest 1,711 flops | pass | caught (chain 0 broken) |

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
the design's or the flow's.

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

CI aims at 20 minutes. From a fresh clone of commit 3bd00b3, with an empty
HOME, on 15 cores with no other job (load average 2.7 at the end), it passed
in 14 min 27 s: 11 passed, 0 failed. Global placement took 12 min beside the
signoff steps (the mutants 5 min 15 s of them), and the floorplan check,
the longest of the four checks that follow it, 2 min 28 s.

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
| `make handoff` | GDS, LEF, Liberty at SS, FF and TT (one session each), netlists, SPEF and SDC in `build/handoff`, each read back |
| `make check` | floorplan, pin, macro, grid, layer and scan checks on the placed database |
| `make grid-ir` | static drop of the floorplan's grid with the specified macro powers |
| `make layout-image`, `make bank-paths` | the README picture and the bank path report |

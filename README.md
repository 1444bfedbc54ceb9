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

The picture (`make eco3-images`) shows ECO 3's final layout of run R19: SRAM
macros in dark grey, the cells of each unit in its own colour (configuration
in purple, class map in cyan, intake in blue, AHB slave in pink, dispatch in
orange, lanes in green, capture in red, backtracking in brown, result in
olive), the other cells in light grey, ECO 1's 223 cells in black and the
wires of the 5 nets that ECO 3 rewired in magenta. `runs/eco3_region.png`
shows the AHB slave at the south edge, where the four moved pins of its reset
term lie; `runs/eco2_region.png` shows ECO 2's region beside rex_cfg.

## Targets and results

The product is ECO 3's layout (`build/flow/results/asap7/rex_engine/eco3`),
release 1.4. Each figure names the run that made it. R19 is the release run
of release 1.4; its record is `runs/r19_release_1_4.rst`, ECO 3's
development record is `runs/r18_eco3.rst`, and `runs/runs.rst` lists every
run.

| Target | Limit | Result | Source |
|---|---|---|---|
| core_clk setup slack, func, SS / TT / FF | at least 0 at 1.25 ns | +77.3 / +220.7 / +299.7 ps | R19 sign-off |
| core_clk hold slack, func, SS / TT / FF | at least 0 | +21.7 / +10.9 / +4.4 ps | R19 sign-off |
| hclk slack, func, SS / FF | at least 0 at 2.5 ns | hold +41.8 / +15.2 ps; setup +497.5 / +799.2 ps at the worst path into an hclk flop | R19 sign-off timing tables |
| hresetn, func, SS / TT / FF, AHB budget 1,250 ps (from release 1.4) | at least 0 | setup +757.1 / +897.3 / +973.5 ps; hold +62.0 / +39.1 / +22.1 ps, 28 endpoints | R19, reset_timing |
| Setup slack, shift, SS / FF | at least 0 at 10 ns | +930.7 / +1,095.0 ps (reset paths under set_max_delay) | R19 sign-off |
| Hold slack, shift, SS / FF | at least 0 | +21.7 / +4.4 ps | R19 sign-off |
| Port budgets (job 500 ps, res 625 ps, AHB and hresetn 1,250 ps) | in the SDC | in the SDC and met | R19 sign-off |
| FF hold at every stage | positive | +13.2 ps after the tree, +10.1 at global route, +3.1 extracted, +7.2 after the timing ECO, +4.5 after ECO 1, +4.4 after ECOs 2 and 3 (a hop that ECO 1 made, `u_cfg.err_count[31]` to `err_count[4]`) | R14, R16 and R19 flow reports and sign-off |
| Scan chains, core, flops | at most 2 apart | 1,715 to 1,716 | R19, floorplan_check |
| ECO 2's scan hops, hold at FF | positive, no buffer added | +16.0 ps at the worst of 18 | R19, scan_hops_ff |
| job_ready and res_valid against release 1.1, SS | within 2 ps | +1.5 ps and +1.1 ps (ECO 2: +1.9 and +1.4) | R19, reset_term |
| core_clk insertion / skew, every sink with the SRAM clock pins, SS | 350 ps / 80 ps | 336.1 ps / 56.3 ps | R19, clock_tree_check |
| core_clk mean latency / skew, sign-off's count | none set | 288.6 ps / 49.2 ps | R19 sign-off |
| Clock pin slew at TT | at most 60 ps | 45.0 ps | R19 sign-off |
| SLVT share of instances | at most 32 % | 11.85 % | R19, vt_share |
| Outline | 1.3:1, 52 % utilization, die at most 37,477 um2 | core 218.862 x 167.400 um, 1.307:1; 52.0 % at the floorplan, 54.6 % placed with repair cells; die 37,476.5 um2 | R19, floorplan check and sign-off |
| Routing layers | signals M1 to M7, power M8 and M9 | no signal above M7; 602,401 um of wire (M2 85,475, M3 158,558, M4 159,603, M5 93,473, M6 89,736, M7 15,555) and 858,328 vias; supply mesh on M8 and M9, landing straps on M7 | R19 sign-off |
| Static IR drop per rail | at most 2 % | 0.96 % (6.7 mV) at TT on the workload's power, an estimate on typical-only SRAM views; 0.60 % at floorplan (make grid-ir) | R19 sign-off; R08 for grid-ir |
| Estimated against extracted wire delay, nets over 50 um | within 10 % on 95 % | 48.4 % of 2,925 nets (open, section below) | R19, wire_correlation |
| CTS-to-route slack drop, 500 worst endpoints | within the 40 ps CTS margin | 10.6 ps worst on 485 of them; the 15 whose path runs through ECO 1's cells are listed apart | R19, cts_route_slack |
| Cell count | planned 50,000, corrected to 69,223 by the lane-count rule | 69,458 at ECO 3's synthesis by sign-off's count; 62,440 logic cells (buffers and ties aside); 72,088 placed | R19 sign-off |
| Scan rate, DFA steps per lane per 1,000 cycles | at least 950 | 979 (3 lanes, 2,936 in all) | R19 sign-off bench |
| Intake rate, bytes per 1,000 cycles | at least 3,800 | 3,974 | R19 sign-off bench |
| Mutants caught, ECO 3's copy | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20; probe draws with `--seed 1` to `3` caught 30, 29 and 28 of 30 and 18, 20 and 19 of 20, as on release 1.3's sources | R19 sign-off; probes of R18 |
| RTL coverage, lines and branches, ECO 3's copy | 90 % | 100 %, 100 % | R19 sign-off |
| First access after hresetn rises (F20) | served | served in `+test=reset_hclk` and `+test=reset_core` on ECO 3's RTL and netlists; both fail on ECO 1's RTL (`make eco3-f20`) | R19 sign-off bench and gatesim; R18 |
| DRC | no class beyond a stock block's | no judged marker on sign-off's 79 windows, with markers only in the rules that stock blocks break too | R19 sign-off |
| LVS, routing, antennas, grid | clean | clean | R19 sign-off |
| Power, workload at TT | none set | 62.95 mW, 50.23 mW of it in the SRAMs (estimate, typical-only SRAM views) | R19 sign-off |
| ECO 3: cells added, removed, resized, moved | 0 each | 0, 0, 0, 0 | R19, rex_engine_eco3 sign-off |
| ECO 3: nets rerouted | at most the plan's 5 | 5, and the ECO's DEF comparison found no other net changed | R19, rex_engine_eco3 sign-off and FLW-1120 |
| ECO 3: equivalence with ECO 3's patched sources | proved | 6 of 6 items, the two spare flops included; the reset term's two nets proved equal to hresetn and its inverse with test_mode free | R19, rex_engine_eco3 sign-off and eco3_reset_proof |
| ECO 2: cells added, removed, resized, moved; nets rerouted | 0 each; at most 26 | 0, 0, 0, 0; 26 | R19, rex_engine_eco2 sign-off |
| ECO 1: cells moved, added, removed | 0; 223 to 263; 0 | 0; 223; 0; 388 nets rerouted | R19, rex_engine_eco1 sign-off |

Release history:

| Release | Commit | Run | Sign-off | core_clk setup SS / hold FF | Wire delay within 10 % | Vias |
|---|---|---|---|---|---|---|
| 1.0 | f1db500 (layout of e5844ea) | R08, rebuilt clean by R10 | PASS, 28 checks | +53.4 / +5.8 ps | 43.4 % of 2,933 against the flow's SPEF; 47.4 % against sign-off's | 902,791 |
| 1.1 | 86327c4 | R12 | PASS, 28 checks | +76.6 / +7.2 ps | 48.0 % of 2,921 | 853,644 |
| 1.2 | 3c08b15 | R14 | PASS, 28 checks for rex_engine and 29 for rex_engine_eco1 | +77.3 / +4.5 ps | 48.5 % of 2,924 | 858,330 |
| 1.3 | 67562c0 | R16 | PASS, 28 checks for rex_engine, 29 for rex_engine_eco1 and 29 for rex_engine_eco2 | +77.3 / +4.4 ps | 48.4 % of 2,925 | 858,324 |
| 1.4 | e584c32 | R19 | PASS, 28 checks for rex_engine and 29 each for rex_engine_eco1, rex_engine_eco2 and rex_engine_eco3 | +77.3 / +4.4 ps | 48.4 % of 2,925 | 858,328 |

## Status and release 1.4

**Status: not signed off.** All four sign-off runs end `SIGNOFF PASS`, but
the design counts as signed off only when the project's own checks pass as
well, and one of them, the wire-delay correlation, fails at 48.4 % (below and
`signoff/pending`). Finding F20, the listed test miss of release 1.3, is
fixed by ECO 3.

Run R19 built the four layouts in one clone, placed beside the locked
limits, with an empty build folder and an empty HOME, at eight threads. The
clone was made at commit 69d3ef4, whose base, timing-ECO, ECO 1 and ECO 2
stages equal release 1.4's, and `make eco2` there rebuilt releases 1.1 to
1.3 from nothing. The clone was then brought to commit e584c32 and `make
signoff` ran ECO 3's synthesis and script, all four sign-offs side by side
and the own checks on ECO 3's layout. Two of the four sign-offs,
rex_engine_eco1 and rex_engine_eco3, were killed there for want of memory
while other jobs shared the machine, so `make signoff` failed; both passed
when run again in the same clone on the same layouts. `signoff run
signoff/rex_engine_eco3.toml --release` on R19's layout then passed, 30
checks with the record's 22 of 22. R19's record gives the verdicts
(`runs/r19_release_1_4.rst`).

Release 1.4 carries ECO 3, a metal-only ECO on release 1.3's layout: the
same cells in the same places, fill included, with four pins moved and five
nets rerouted. The hclk domain now leaves reset at the first hclk edge that
samples hresetn high, so a transfer in the first cycle after the bus reset
is served (rex_engine interface, section 7.1). hresetn becomes a
synchronous input of hclk with the AHB budget, and the chip must drive it
from an hclk flop, hold it low for four hclk cycles and reset every master
on it at the same edge (integration notes, section 5). Releases 1.0 to 1.3
carry F20. The two flops of the old synchronizer and the inverter between
them stay in place as spares on scan chain 7, marked dont_touch. Sign-off's
frozen check found no change of ports, pins, pin order, outline, placement,
base layers or clock tree against ECO 2's database, and the goals read 0
cells added, removed, resized and moved and 5 nets rerouted. `make` still
rebuilds releases 1.1, 1.2 and 1.3 exactly (`make eco`, `make eco1`, `make
eco2`), and `make eco3` rewires ECO 2's layout.

Listed weaknesses that remain, each in `doc/design_review.rst`:

- If core_clk stops while the core holds an access cut by an hclk reset and
  restarts after the first request after the reset, that request ends OKAY
  with the cut access's data (finding H10, releases 1.0 to 1.3 alike). The
  documents require core_clk to run, and no test covers it.
- The four-cycle minimum of hresetn rests on a model of a late synchronizer
  (finding H1), which the sign-off bench cannot reproduce.
- The proofs of two mutant survivors (section 4) rest on facts of
  rex_result, dispatch and intake that they assume, so sign-off still counts
  both as survivors.
- Power (62.95 mW) and IR drop (0.96 %) rest on typical-only SRAM views,
  and DRC is judged on sampled windows.

## RTL freeze and ECOs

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

ECO 2 changes no source. `make eco2-plan` chooses the scan runs to move from
ECO 1's layout: it lists each chain with its places and timing
(`scripts/eco2_chains.tcl`), times every candidate hop alone on ECO 1's
database (`scripts/eco2_whatif.tcl`) and writes `eco/eco2/plan.txt`
(`scripts/eco2_plan.py`), which is committed. `flow/eco2.tcl` then rewires
the plan's 18 hops and the 5 reset loads, stops if a hop would hold below
10 ps before routing, routes the 26 touched nets alone and stops if any other
net's wiring changed. `eco/eco2/notes.rst` describes the plan, and
`signoff/rex_engine_eco2.toml` freezes every cell against ECO 1's database
with no exception. The plan was reviewed before the script was written
(`doc/design_review.rst`, section 6).

ECO 3 fixes finding F20, which releases 1.0 to 1.3 carry: an AHB transfer
whose address phase falls in the first hclk cycle after hresetn rises was
ignored and ended OKAY with old read data, because the slave left reset two
edges late through its own synchronizer. The patches in `eco/eco3` make the
hclk domain take hresetn as a synchronous reset (`rtl.patch`), time hresetn
as an input of hclk with the AHB budget in place of its one-cycle bound and
hold false path (`constraints.patch`), and add the first-cycle checks to two
of the twelve bench runs (`tb.patch`). make applies them after ECO 1's to
its own copy (`build/eco3/src`), which is synthesized with the base settings.
`flow/eco3.tcl` moves four pins of the slave's reset term and its spare
synchronizer on ECO 2's layout, with no cell added, removed or moved, and
routes the five touched nets alone. `eco/eco3/notes.rst` gives the fault,
the fix and the outcome at each phase of the reset, and
`signoff/rex_engine_eco3.toml` judges the layout with the locked limits, the
patched constraints and a `[frozen]` table against ECO 2's database. The
plan was reviewed while the bench was written (`doc/design_review.rst`,
section 7).

## Own checks

`make signoff` runs these on ECO 3's layout, with ECO 3's constraints,
after the four `signoff run`s (scripts/signoff.sh), and `make
own-checks-bad` runs each once on a faulty input, where it must fail
(scripts/own_checks_bad.sh, with the faulty databases written by
scripts/bad_inputs.tcl).

| Check | Limit | Figure on R19 | Result on R19 | On its faulty input (R18) |
|---|---|---|---|---|
| scripts/clock_tree_check.tcl | insertion 350 ps, skew 80 ps at SS | 336.1 ps, 56.3 ps | pass | caught (skew) |
| scripts/vt_share.tcl | SLVT at most 32 % | 11.85 % | pass | caught (SLVT share) |
| scripts/check_floorplan.tcl | outline, pins, macros, grid, layers, scan | 68 of 68 tests; chains 1,715 to 1,716; 4 of 4 synchronizer first stages feed their second stage alone (meta_n of the old hclk synchronizer is now a spare and no first stage) | pass | caught (pins off their edge; a spare on a first stage) |
| scripts/grid_ir.tcl | static drop at floorplan within 2 % | 0.51 % VDD, 0.60 % VSS (R08, same grid) | pass | caught |
| scripts/wire_correlation.tcl | 95 % of nets within 10 % | 48.4 % of 2,925 nets | fail (signoff/pending) | caught |
| scripts/cts_route_slack.tcl | drop within the CTS margin | 10.6 ps against 40 ps on 485 endpoints, 15 through ECO 1's cells listed apart | pass | caught |
| scripts/reset_paths.tcl | no reset-to-output path, func and shift | no path in func, none in shift | pass | caught (paths in shift) |
| scripts/scan_shift_sim.sh | every chain shifts in exactly its length | 8 chains, the longest 1,716 flops | pass | caught (a scan input tied low; two flops swapped in the order file) |
| scripts/eco2_hops.tcl at FF and SS | every new hop of ECO 2 holds | +16.0 ps at FF at the worst of 18 | pass | caught (a plan cut short) |
| scripts/eco2_reset_proof.sh | ECO 1's reset net equals net10092 | proved with test_mode free | pass | caught (the inverted test_mode) |
| scripts/reset_timing.tcl at SS, TT and FF | hresetn meets its budget, one corner a session | setup +757.1 / +897.3 / +973.5 ps, hold +62.0 / +39.1 / +22.1 ps | pass | caught (2,450 ps of the period outside) |
| scripts/eco3_reset_proof.sh | the slave's reset nets equal hresetn and its inverse | 4 of 4 proofs with test_mode free | pass | caught (ECO 2's netlist) |
| scripts/reset_term.sh | job_ready and res_valid within 2 ps of release 1.1 at SS | +1.5 ps and +1.1 ps | pass | caught (ECO 1's layout, +23.7 ps) |
| scripts/scan_order.py | the hand-off order file matches the chains | written by make handoff | pass | caught (swapped order) |

`make own-checks-bad` caught 16 of 16 on ECO 3's layout of run R18, the
two checks that ECO 3 adds among them: reset_timing on an SDC that gives
hresetn 2,450 ps of its 2,500 ps period outside, and eco3_reset_proof on
ECO 2's netlist, whose reset term still takes the synchronizer. On R16's
layout it had caught 14 of 14 after two fixes that the earlier attempts
showed (R16's record, section 5): the SLVT fault now skips dont_touch
cells, and scan:synchronizers, which had missed a spare on a first stage,
finds the first stages by structure and counts a branch that ends in a
repeater. The wire_correlation fault is a SPEF with doubled
resistance, so it does not pass through the script's own extraction with
the kit's cut resistance, which runs when no SPEF is given (on R08's layout
that extraction gave the 47.4 % that sign-off's SPEF gives).
scripts/correlation_split.py, the record's analysis, stops with a FAIL line
on a cut-short geometry file, scripts/lef_pins_compare.py fails on a LEF
with one pin moved by 0.216 um, and scripts/def_nets_diff.py, which
flow/eco2.tcl calls, failed on R15's final DEFs of ECO 1 and ECO 2 when one
planned net (test_mode) was left off its list.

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
extracted capacitance tripled, shift mode with the resets left free, one
scan input tied low, two neighbouring flops swapped in the order file (for
scan_shift_sim and scan_order.py), a spare cell's input joined to the reset
synchronizer's first stage, ECO 1's layout against release 1.1's for
reset_term, the patch's inverted test_mode against the reset tree for
reset_proof, a plan cut short for scan_hops, the hresetn budget widened for
reset_timing and ECO 2's netlist for eco3_reset_proof.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `rex_engine` |
| `tb/` | self-checking top-level testbench, four-state reset bench, scan shift bench |
| `model/` | reference model, table builder and case generator |
| `tests/cases/` | generated test cases (`python3 model/gen_cases.py --out tests/cases`) |
| `tests/proofs/` | wrappers of the project's own Yosys proof of a mutant's equivalence |
| `constraints/` | SDC, by mode and interface |
| `flow/` | the ASAP7 baseline: set-up generator, shared settings and the stage hooks |
| `flow/rex_engine/` | the block's own settings, pin plan and SRAM placement |
| `scripts/` | the project's own checks, hand-off read-back and CI |
| `eco/eco1/` | ECO 1's patch (RTL, model, testbench), its gate patch and notes |
| `eco/eco2/` | ECO 2's notes and its scan plan (`plan.txt`, written by `make eco2-plan`) |
| `eco/eco3/` | ECO 3's patches (RTL, constraints, testbench) and notes |
| `signoff/` | sign-off configurations of the block and of ECOs 1 to 3, their shared part, locked limits, pending items |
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
netlist and the patched sources' synthesis that ECO 1's notes quote. The
kit's SDFH views switch the SI timing arcs off under case analysis with
scan_en at 1 in the flow's own OpenSTA sessions, so `scripts/eco2_hops.tcl`
reads each new scan hop with scan_en at 0, where the same unconditional arc
is timed. Sign-off's own shift mode does time the SI pins (its worst FF hold
there is a scan hop). This is a property of the views as the flow reads
them, not a `tool:` item.

## Commands

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's self-test and case check, the four-state reset
simulation, `signoff run signoff/rex_engine.toml --only lock,design,bench`,
the mutants and coverage, each at `-j 6`, then builds ECO 1's patched copy
(`make eco1-src`) and runs its model self-test, `signoff run
signoff/rex_engine_eco1.toml --only lock,design,bench` and `signoff run
signoff/rex_engine_eco2.toml --only lock,design`. It then builds ECO 3's
patched copy (`make eco3-src`), the product's sources, and runs the
four-state reset simulation on it, `signoff run signoff/rex_engine_eco3.toml
--only lock,design,bench`, the mutants and coverage on it, and `make
eco3-f20`, in which the first-cycle runs must fail on ECO 1's RTL. The
mutants and coverage of ECO 1's copy, which ECO 3's copy contains, are no
longer run there.
Beside them, the flow runs through global placement (`make place-gp`, at
eight threads), and the floorplan check, `signoff run --early`, the reset
path check and the static drop of the floorplan's grid (`make grid-ir`) then
run side by side. Cells are not yet on legal sites on the global-placement
database, so the floorplan check's SRAM overlap, tap and grid tests are left
to `make check` on `3_place.odb`; the CI log names them, and the grid's
connection is judged by `make grid-ir`. The run ends with a line of passed
and failed steps, and its logs are in `build/ci`.

CI aims at 20 minutes. From a fresh clone of commit 2484d7d, with an empty
HOME, on 15 cores with no other job (load average 2.94 at the end), it
passed in 618 s by its own count: 17 passed, 0 failed. Global placement took
538 s beside the signoff steps, of which the base mutant run took
215 s. From a fresh clone of 67562c0, while release run R16's three
sign-offs shared the machine (load average 19.66 at the end), it passed 17
of 17 in 657 s. On a replaced machine running Debian 13, from a fresh clone
of dc0136a with an empty HOME, beside a full
`make signoff` at eight threads (load average 5.22 at the end), `.ci/run`
passed 17 of 17 in 657 s; global placement took 562 s. The full run beside it (R17, `runs/runs.rst`) repeated R16's verdicts and sign-off figures. With ECO 3's steps in place of ECO 1's mutants and coverage, `.ci/run`
from a fresh clone of 6569ec5 with an empty HOME, beside the last sign-offs
of release run R19 (load average 7.34 at the end), passed 21 of 21 in
802 s; global placement took 685 s.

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
| `make eco1` | ECO 1's gate patch on release 1.1's layout, then its final report and GDS: release 1.2's layout |
| `make eco2-plan` | the chain table, the what-if timing of the candidate hops and `eco/eco2/plan.txt`, from ECO 1's layout |
| `make eco2` | the metal-only ECO 2 on ECO 1's layout, then its final report and GDS: release 1.3's layout |
| `make eco3-src`, `make eco3-synth`, `make eco3-bench` | ECO 3's patched copy in `build/eco3/src`, its synthesis with the base settings, and its twelve bench runs |
| `make eco3` | the metal-only ECO 3 on ECO 2's layout, then its final report and GDS: the product |
| `make eco3-f20` | ECO 3's bench on ECO 1's RTL, where the first-cycle runs must fail with F20 |
| `make signoff` | the four layouts through `signoff run` and the own checks on ECO 3's layout |
| `make own-checks-bad` | each own check on a faulty input |
| `make correlation-split` | the correlation record's split of the wire-delay error, after `make signoff`, in `build/correlation` |
| `make handoff` | GDS, LEF, Liberty at SS, FF and TT (one session each), netlists, SPEF, SDC and the scan order file of ECO 3's layout in `build/handoff`, each read back; `HANDOFF_VARIANT=eco2 HANDOFF_DIR=...` writes release 1.3's |
| `make reset-term` | job_ready's clock-to-output in the SS Liberty view against release 1.1's 556.6 ps, after `make handoff` |
| `make handoff-compare REFERENCE_LEF=...` | the LEF's pins and size against an earlier release's LEF |
| `make check` | floorplan, pin, macro, grid, layer and scan checks on the placed database |
| `make grid-ir` | static drop of the floorplan's grid with the specified macro powers |
| `make eco3-images`, `make eco2-images`, `make eco1-images`, `make layout-image`, `make bank-paths` | the README picture and ECO 3's region, ECO 2's region (`runs/eco2_region.png`), ECO 1's region (`runs/eco1_region.png`), a picture of any database, and the bank path report |
| `make eco1-count-wrap`, `make eco1-hclk-first` | ERR_COUNT across 2^32 by a preset of the counter, and the read in the first hclk cycle after hresetn rises, which fails on ECO 1's copy (F20) |
| `make proof-tbl-read` | the Yosys proof that one mutant of rex_cfg changes no output |
| `make proof-pack-class`, `make proof-lane-turn` | proofs that a mutant of rex_intake and one of rex_lane change no output, each under facts that it assumes and does not prove (`doc/design_review.rst`, section 4) |

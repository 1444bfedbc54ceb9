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
of run R07: SRAM macros in dark grey, the flops of each unit in its own colour
(configuration in purple, class map in cyan, intake in blue, AHB slave in
pink, dispatch in orange, lanes in green, capture in red, backtracking in
brown, result in olive) and the other cells in light grey.

**Status: not signed off.** Run R07 took a fresh clone through
`make signoff` to GDS and a whole sign-off run in both modes. That run ended
SIGNOFF FAIL, on DRC and on pending rows from before routing under which
nothing failed any more. With the rows replaced by this run's open items,
sign-off of the same layout ends SIGNOFF OPEN: every check passes but DRC,
which finds 181 markers at the supply via stacks from M5 to the M8 mesh.
Of the own checks, the core_clk insertion (353.8 ps against 350 ps), the
CTS-to-route slack drop (51.0 ps against a 40 ps margin) and the wire-delay
correlation (37.0 % of nets against 95 %) fail. Each open item stands in
`signoff/pending` with its figure and cause; `runs/r07_signoff.rst` has the
record.

## RTL freeze

The RTL is frozen at commit 5842e2a, the last commit that changed `rtl/` or
`design.json`. Run R07 synthesized it to 69,223 cells (17,988 um2, of them
12,073 flops), in a core of 218.862 x 167.400 um and a die of
221.022 x 169.560 um as the floorplan script derives them. From here on, an
RTL change needs a reason from a report, a review finding or a failing test,
and its commit message gives it.

## Targets and results

Each figure names the run that made it. Records of the runs are in `runs/`;
R07 is the whole `make signoff` run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk setup slack, func, SS / FF | at least 0 at 1.25 ns | +26.6 ps / +273.9 ps | R07 sign-off |
| core_clk hold slack, func, SS / FF | at least 0 | +20.9 ps / +5.0 ps | R07 sign-off |
| hclk setup slack, func, SS / FF | at least 0 at 2.5 ns | +759.1 ps / +968.7 ps | R07 sign-off |
| hclk hold slack, func, SS / FF | at least 0 | +40.4 ps / +13.6 ps | R07 sign-off |
| core_clk setup slack, shift, SS / FF | at least 0 at 10 ns | +5,728.2 ps / +5,816.8 ps | R07 sign-off |
| core_clk hold slack, shift, SS / FF | at least 0 | +20.9 ps / +5.0 ps | R07 sign-off |
| hclk setup slack, shift, SS / FF | at least 0 at 10 ns | +5,787.6 ps / +5,857.0 ps | R07 sign-off |
| hclk hold slack, shift, SS / FF | at least 0 | +40.4 ps / +13.6 ps | R07 sign-off |
| Port budgets (job 500 ps, res 625 ps, AHB 1,250 ps) | in the SDC | in the SDC and met: the block's worst setup path runs from res_ready to `u_result.res_data[28]` at +26.6 ps | R07 sign-off |
| core_clk insertion / skew, every sink with the SRAM clock pins, SS | 350 ps / 80 ps | 353.8 ps / 64.1 ps (insertion over) | R07, clock_tree_check |
| core_clk mean latency / skew, sign-off's count | none set | 288.4 ps / 56.6 ps | R07 sign-off |
| SLVT share of instances | at most 32 % | 11.99 % | R07, vt_share |
| Outline | 1.3:1, 52 % utilization | core 218.862 x 167.400 um, 1.307:1; 52.01 % at the floorplan, 54.2 % placed with repair cells | R07, floorplan check and sign-off |
| Routing layers | signals M1 to M7, supply to M9 | no signal above M7 (6,061 um of wire on M7); supply mesh on M8 and M9 | R07 sign-off |
| Static IR drop per rail | at most 2 % | 0.96 % (6.7 mV), at TT on the workload's power | R07 sign-off |
| Estimated against extracted wire delay, nets over 50 um | within 10 % on 95 % | 37.0 % of 2,865 nets | R07, wire_correlation |
| CTS-to-route slack drop, 500 worst endpoints | within the 40 ps CTS margin | 51.0 ps | R07, cts_route_slack |
| Cell count | planned 50,000 | 69,223 at synthesis; 62,157 logic cells by sign-off's count (buffers and ties aside); 70,594 placed | R07 |
| Scan rate, DFA steps per lane per 1,000 cycles | at least 950 | 979 (3 lanes, 2,936 in all) | R07 sign-off bench |
| Intake rate, bytes per 1,000 cycles | at least 3,800 | 3,974 | R07 sign-off bench |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | R07 sign-off |
| RTL coverage, lines and branches | 90 % | 100 % of 1,414, 100 % of 635 | R07 sign-off |
| DRC | clean | 181 markers: M6.W.2 (153) and V7.M7.EN.1 (28) | R07 sign-off |
| LVS, routing, antennas, grid | clean | clean | R07 sign-off |
| Power, workload at TT | none set | 62.93 mW, 50.24 mW of it in the SRAMs | R07 sign-off |

## Own checks

`make signoff` runs these after `signoff run` (scripts/signoff.sh), and
`make own-checks-bad` runs each once on a faulty copy of the layout, where it
must fail (scripts/own_checks_bad.sh, with the faults written by
scripts/bad_inputs.tcl).

| Check | Limit | Figure on R07 | Result on R07 | On its faulty input |
|---|---|---|---|---|
| scripts/clock_tree_check.tcl | insertion 350 ps, skew 80 ps at SS | 353.8 ps, 64.1 ps | fail | caught (skew 365.5 ps) |
| scripts/vt_share.tcl | SLVT at most 32 % | 11.99 % | pass | caught (47.19 %) |
| scripts/check_floorplan.tcl | outline, pins, macros, grid, scan | 67 of 67 tests on the ECO's layout, grid:VDD and grid:VSS among them | pass | caught (pins off their edge); grid:VDD failed on run R06's placement |
| scripts/wire_correlation.tcl | 95 % of nets within 10 % | 37.0 % of 2,865 nets | fail | caught (0.2 %) |
| scripts/cts_route_slack.tcl | drop within the CTS margin | 51.0 ps against 40 ps | fail | caught (823.0 ps) |
| scripts/reset_paths.tcl | no reset-to-output path, func and shift | no path in func, none in shift | pass | caught (paths in shift) |
| scripts/scan_shift_sim.sh | every chain shifts in exactly its length | 8 chains, the longest 1,711 flops | pass | caught (chain 0 broken) |

The faulty inputs are: an SRAM clock pin moved ahead of the trunk, two cells
in five swapped to SLVT, the die widened by a fifth, the extracted
resistance doubled, the extracted capacitance tripled, shift mode with the
resets left free, and one scan input tied low. A check passes its faulty
input only if it fails with the failure line that the fault should cause; a
crash or a failure for another reason counts as a miss. The floorplan
check's grid test failed on the placed database of run R06, whose VDD grid
was cut off from its pins.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `rex_engine` |
| `tb/` | self-checking top-level testbench, four-state reset bench, scan shift bench |
| `model/` | reference model, table builder and case generator |
| `tests/cases/` | generated test cases (`python3 model/gen_cases.py --out tests/cases`) |
| `constraints/` | SDC, by mode and interface |
| `flow/` | set-up generator, ORFS configuration and the project's hooks |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, design review, integration notes |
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
check, `signoff run --early` and the reset path check then run side by side
on its database, `3_3_place_gp.odb`. Cells are not yet on legal sites there,
so the floorplan check's SRAM overlap, tap and grid tests are left to
`make check` on `3_place.odb`; the CI log names them. The run ends with a
line of passed and failed steps, and its logs are in `build/ci`.

CI aims at 20 minutes. From a fresh clone of commit 75b48bd, on 15 cores
beside other flow jobs (load average 4 to 10), it passed in 13 min 35 s:
11 min 25 s to global placement, then 2 min 5 s for the floorplan check, the
longest of the three checks on the placed database. The signoff steps took
6 min 11 s beside the flow, the mutants 4 min 59 s of it.

The whole run, from an empty build folder to GDS and the sign-off verdict, is:

    make signoff

Other targets:

| Target | Result |
|---|---|
| `make bench` | the twelve testbench runs in Verilator |
| `make cases` | regenerates `tests/cases/` from the model |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | flow stages under `build/flow`, each saving its database |
| `make eco` | the timing ECO on the routed database, then its final report and GDS |
| `make signoff` | the ECO's layout through `signoff run` and the own checks |
| `make own-checks-bad` | each own layout check on a faulty input |
| `make handoff` | LEF, a Liberty view per corner (one session each), GDS, netlist, SPEF and SDC in `build/handoff` |
| `make check` | floorplan, pin, macro, grid, layer and scan checks on the placed database |
| `make layout-image`, `make bank-paths` | the README picture and the bank path report |

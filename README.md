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

![Placed layout](runs/layout.png)

The picture (`make layout-image`) shows the placement of run R02: SRAM macros
in dark grey, the flops of each unit in its own colour (configuration in
purple, class map in cyan, intake in blue, dispatch in orange, lanes in green,
capture in red, result in olive) and the other cells in light grey.

**Status: not signed off.** The block is placed but not yet routed, so no
whole sign-off run exists. The clock tree stage has run only as a trial
(R04), and the routing and ECO stages are written but not yet run. The RTL, testbench, mutants, coverage and the
placed constraints pass their checks. Open items stand in `signoff/pending`.

## Targets and results

Each figure names the run that made it. Records of the runs are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Scan rate, DFA steps per lane per 1,000 cycles | at least 950 | 979 (3 lanes, 2,936 in all) | bench `+test=workload`, commit 654e6dd |
| Intake rate, bytes per 1,000 cycles | at least 3,800 | 3,974 | bench `+test=intake`, commit 654e6dd |
| Lane count | 3 to 6, nearest 50,000 instances | 3 | R01 |
| Cell count at synthesis | planned 50,000 | 69,223 (corrected planned size) | R02 |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | `signoff --only mutants`, commit 654e6dd |
| RTL coverage, lines and branches | 90 % | 99.5 %, 99.2 % | `signoff --only coverage`, commit 654e6dd |
| core_clk setup slack, func, SS | 0 ps at 1.25 ns | +72.5 ps placed, ideal clocks | R02 |
| core_clk hold slack, func, FF | 0 ps | -52.8 ps after the tree, before a working hold repair (trial) | R04 |
| hclk slack, func and shift | 0 ps | not yet measured (no clock tree) | |
| Port budgets (job 500 ps, res 625 ps, AHB 1,250 ps) | in the SDC | constrained; `signoff --early` passes | R02 |
| core_clk skew / insertion | 80 ps / 350 ps | SRAM clock pins at 349 to 361 ps in a trial on a four-lane placement; not measured on the current placement | R04 |
| SLVT share of instances | at most 32 % | 10.5 % placed | R02 |
| Outline | 1.3:1, 52 % utilization | 1.307:1, 52.01 % | R02 |
| Routing layers | signals M1 to M7, power M8 and M9 | set; not yet routed | R02 |
| Static IR drop per rail | at most 2 % | not yet measured | |
| Estimated against extracted wire delay, nets over 50 um | within 10 % on 95 % | not yet measured | |
| CTS-to-route slack drop, 500 worst endpoints | within the CTS margin | not yet measured | |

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
| `runs/` | run table, run records, report excerpts |

## Tools

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, together with OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, KLayout,
Python 3 and the ASAP7 platform. Only `SIGNOFF PASS` from `signoff` counts as
signed off.

## Commands

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's self-test and case check, the four-state reset
simulation, `signoff run signoff/rex_engine.toml --only lock,design,bench`,
the mutants, the flow through placement with its floorplan and scan checks,
and `signoff run --early` on the placed database, and ends with a line of
passed and failed steps.

Other targets:

| Target | Result |
|---|---|
| `make bench` | the twelve testbench runs in Verilator |
| `make cases` | regenerates `tests/cases/` from the model |
| `make synth`, `make floorplan`, `make place` | flow stages under `build/flow` |
| `make check` | floorplan, pin, macro, layer and scan checks on the placed database |
| `make layout-image`, `make bank-paths` | the README picture and the bank path report |

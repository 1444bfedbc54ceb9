#!/usr/bin/env python3
# ==============================================================================
# eco2_plan.py : scan runs that ECO 2 moves between chains
# ==============================================================================
"""Chooses the runs of flops that ECO 2 moves to balance the core chains.

Usage: eco2_plan.py candidates CHAINS_TSV HOPS_OUT
       eco2_plan.py plan CHAINS_TSV WHATIF_TSV PLAN_TXT

CHAINS_TSV is the table of scripts/eco2_chains.tcl on ECO 1's layout. The
first step lists the hops of the best candidates for scripts/eco2_whatif.tcl
to time, and the second chooses the moves on those hold figures. The plan
lists, for each move, the three scan hops that change, each by the receiving
flop, its first pin and the new and old driving flops.
"""

import csv
import itertools
import sys

CORE_CHAINS = 7
MOVES = [(1, 0), (2, 1), (2, 3), (3, 4), (4, 5), (5, 6)]
MAX_RUN = 25
MAX_HOP_UM = 8.0
MIN_HOLD_PS = 12.0
MIN_SETUP_PS = 20.0
CANDIDATES = 12
GRID_UM = MAX_HOP_UM
FIXED_NAMES = ("meta", "sync", "u_core_reset_sync", "u_hclk_reset_sync")


def fail(message):
    print(f"FAIL eco2_plan: {message}")
    sys.exit(1)


def read_chains(path):
    chains = {}
    try:
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                flop = dict(row)
                for key in ("x_um", "y_um", "first_x_um", "first_y_um", "si_hold_rise", "si_hold_fall",
                            "qn_min_rise", "qn_min_fall", "qn_setup"):
                    flop[key] = float(row[key])
                chains.setdefault(int(row["chain"]), []).append(flop)
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    for chain in range(CORE_CHAINS + 1):
        if not chains.get(chain):
            fail(f"chain {chain} missing from {path}")
    return chains


def hop_length(receiver, driver):
    """From the driving flop to the first pin of the receiver's hop"""
    return abs(receiver["first_x_um"] - driver["x_um"]) + abs(receiver["first_y_um"] - driver["y_um"])


def movable(receiver):
    """The hop's first pin and any hold buffers serve the chain alone"""
    return receiver["first_pin"] != "-"


def drives(driver):
    """Room on the driver's QN paths for the hop's wire and pin"""
    return driver["qn_setup"] >= MIN_SETUP_PS and not fixed(driver)


def fixed(flop):
    return any(part in flop["name"] for part in FIXED_NAMES)


def hold_estimate(receiver, new_driver, old_driver):
    """Receiver's SI hold slack moved by the change of its driver's QN arrival"""
    rise = receiver["si_hold_rise"] + new_driver["qn_min_rise"] - old_driver["qn_min_rise"]
    fall = receiver["si_hold_fall"] + new_driver["qn_min_fall"] - old_driver["qn_min_fall"]
    return min(rise, fall)


def grid_of(chain):
    cells = {}
    for index, flop in enumerate(chain):
        key = (int(flop["x_um"] // GRID_UM), int(flop["y_um"] // GRID_UM))
        cells.setdefault(key, []).append(index)
    return cells


def near(cells, flop):
    column, row = int(flop["x_um"] // GRID_UM), int(flop["y_um"] // GRID_UM)
    for step_x, step_y in itertools.product((-1, 0, 1), repeat=2):
        yield from cells.get((column + step_x, row + step_y), ())


def candidates(source, target, length, whatif=None):
    """Runs source[i..j] of the given length and insertion points in target.

    Holds are the estimates, or the timed figures where whatif is given.
    """
    found = []
    cells = grid_of(target)
    for first in range(2, len(source) - length - 1):
        last = first + length - 1
        before, after = source[first - 1], source[last + 1]
        if not (drives(before) and drives(source[last]) and movable(after) and movable(source[first])):
            continue
        if hop_length(after, before) > MAX_HOP_UM:
            continue
        for previous in near(cells, source[first]):
            insert = previous + 1
            if previous < 2 or insert >= len(target) - 1:
                continue
            if not (drives(target[previous]) and movable(target[insert])):
                continue
            hops = [
                (after, before, source[last]),
                (source[first], target[previous], before),
                (target[insert], source[last], target[previous]),
            ]
            lengths = [hop_length(receiver, driver) for receiver, driver, _ in hops]
            if max(lengths) > MAX_HOP_UM:
                continue
            holds = [hold_estimate(*hop) for hop in hops]
            if min(holds) < MIN_HOLD_PS:
                continue
            if whatif is not None:
                keys = [(receiver["name"], driver["name"]) for receiver, driver, _ in hops]
                if any(key not in whatif for key in keys):
                    continue
                holds = [whatif[key] for key in keys]
                if min(holds) < MIN_HOLD_PS:
                    continue
            cuts = [(before, source[first]), (source[last], after), (target[previous], target[insert])]
            groups = sum(left["group"] != right["group"] for left, right in cuts)
            found.append(dict(first=first, last=last, insert=insert, hops=hops, lengths=lengths,
                              holds=holds, groups=groups, longest=max(lengths), hold=min(holds)))
    found.sort(key=lambda option: (-option["groups"], option["longest"], -option["hold"]))
    return found


def overlaps(plan):
    """True if two moves share a flop at a cut or inside a run"""
    used = {}
    for (source, target), option in plan.items():
        spans = [(source, option["first"] - 1, option["last"] + 1), (target, option["insert"] - 1, option["insert"])]
        for chain, low, high in spans:
            for index in range(low, high + 1):
                if (chain, index) in used:
                    return True
                used[(chain, index)] = True
    return False


def read_whatif(path):
    """Least hold slack over the corners of each timed hop"""
    timed = {}
    try:
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                corners = [key for key in row if key not in ("receiver", "driver")]
                if not corners:
                    fail(f"no corner columns in {path}")
                timed[(row["receiver"], row["driver"])] = min(float(row[key]) for key in corners)
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if not timed:
        fail(f"no timed hop in {path}")
    return timed


def balanced(options, lengths, low, high, chosen):
    """Calls chosen(sizes, final) for each set of run lengths that leaves
    every core chain between low and high. A chain is judged once every move
    that touches it has a length."""
    last_move = {}
    for number, (source, target) in enumerate(MOVES):
        last_move[source] = last_move[target] = number

    def search(number, sizes, final):
        for chain, closing in last_move.items():
            if closing == number - 1 and not low <= final[chain] <= high:
                return
        if number == len(MOVES):
            chosen(sizes, final)
            return
        source, target = MOVES[number]
        for size in range(1, MAX_RUN + 1):
            if not options[(MOVES[number], size)]:
                continue
            final[source] -= size
            final[target] += size
            search(number + 1, sizes + [size], final)
            final[source] += size
            final[target] -= size

    search(0, [], dict(lengths))


def main():
    if len(sys.argv) < 2 or (sys.argv[1], len(sys.argv)) not in (("candidates", 4), ("plan", 5)):
        fail("usage: eco2_plan.py candidates CHAINS_TSV HOPS_OUT | plan CHAINS_TSV WHATIF_TSV PLAN_TXT")
    step = sys.argv[1]
    chains = read_chains(sys.argv[2])
    whatif = read_whatif(sys.argv[3]) if step == "plan" else None
    lengths = {chain: len(chains[chain]) for chain in range(CORE_CHAINS)}
    total = sum(lengths.values())
    low = total // CORE_CHAINS
    high = low + (1 if total % CORE_CHAINS else 0)

    options = {}
    for move in MOVES:
        for length in range(1, MAX_RUN + 1):
            options[(move, length)] = candidates(chains[move[0]], chains[move[1]], length, whatif)

    if step == "candidates":
        sizes_used = set()
        balanced(options, lengths, low, high,
                 lambda sizes, final: sizes_used.update(zip(MOVES, sizes)))
        hops = {}
        for key in sorted(sizes_used):
            for option in options[key][:CANDIDATES]:
                for receiver, driver, _ in option["hops"]:
                    hops[(receiver["name"], driver["name"])] = receiver["first_pin"]
        if not hops:
            fail(f"no candidate moves bring every core chain to {low} to {high} flops")
        with open(sys.argv[3], "w") as handle:
            for (receiver, driver), first_pin in sorted(hops.items()):
                handle.write(f"{receiver} {first_pin} {driver}\n")
        print(f"PASS eco2_plan: {len(hops)} candidate hops for {len(sizes_used)} move lengths")
        return

    best = None

    def chosen(sizes, final):
        nonlocal best
        plan = {move: options[(move, size)][0] for move, size in zip(MOVES, sizes)}
        if overlaps(plan):
            return
        score = (-sum(option["groups"] for option in plan.values()),
                 max(option["longest"] for option in plan.values()),
                 -min(option["hold"] for option in plan.values()))
        if best is None or score < best[0]:
            best = (score, plan, dict(final))

    balanced(options, lengths, low, high, chosen)
    if best is None:
        fail(f"no set of moves brings every core chain to {low} to {high} flops")
    _, plan, final = best

    with open(sys.argv[4], "w") as handle:
        handle.write("# ECO 2 scan plan, generated by scripts/eco2_plan.py from ECO 1's layout\n")
        handle.write(f"# chains before {' '.join(str(lengths[c]) for c in range(CORE_CHAINS))}\n")
        handle.write(f"# chains after  {' '.join(str(final[c]) for c in range(CORE_CHAINS))}\n")
        handle.write("# move source target run_length first_flop last_flop\n")
        handle.write("# hop  receiver first_pin new_driver old_driver length_um hold_before_route_ps\n")
        for number, ((source, target), option) in enumerate(plan.items(), start=1):
            run = chains[source][option["first"]:option["last"] + 1]
            handle.write(f"move {number} {source} {target} {len(run)} {run[0]['name']} {run[-1]['name']}\n")
            for (receiver, driver, old), length, hold in zip(option["hops"], option["lengths"], option["holds"]):
                handle.write(f"hop {receiver['name']} {receiver['first_pin']} {driver['name']} {old['name']} "
                             f"{length:.2f} {hold:.1f}\n")
    cuts = sum(option["groups"] for option in plan.values())
    print(f"PASS eco2_plan: {len(plan)} moves, chains {low} to {high} flops, longest hop "
          f"{best[0][1]:.2f} um, least hold before routing {-best[0][2]:.1f} ps, {cuts} of {3 * len(plan)} cuts "
          f"between clock-gate groups")


if __name__ == "__main__":
    main()

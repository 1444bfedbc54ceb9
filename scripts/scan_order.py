#!/usr/bin/env python3
# ==============================================================================
# scan_order.py : tester's scan order file from the layout's chains
# ==============================================================================
"""Usage: scan_order.py write CHAINS_TXT ORDER_TXT
       scan_order.py check CHAINS_TXT ORDER_TXT

CHAINS_TXT is the flow's scan_chains.txt. Each line of the order file gives
the chain, the position from scan_in, the flop, and whether the flop holds
the complement of the bit that entered scan_in (every SDFH stage inverts).
"""

import sys


def fail(message):
    print(f"FAIL scan_order: {message}")
    sys.exit(1)


def read_chains(path):
    chains = []
    try:
        for line in open(path):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "chain":
                chains.append((int(fields[1]), fields[2], int(fields[3]), []))
            elif len(fields) == 1 and chains:
                chains[-1][3].append(fields[0])
            else:
                fail(f"unread line in {path}: {line.rstrip()}")
    except (OSError, ValueError) as error:
        fail(str(error))
    for index, clock, length, flops in chains:
        if length != len(flops):
            fail(f"chain {index} lists {len(flops)} flops, its header {length}")
    if not chains:
        fail(f"no chain in {path}")
    return chains


def order_lines(chains):
    lines = ["# chain position flop inverted_from_scan_in"]
    for index, clock, length, flops in chains:
        lines.append(f"# chain {index} {clock} {length} flops, scan_out gives the "
                     f"{'complement' if length % 2 else 'value'} of scan_in")
        for position, flop in enumerate(flops):
            lines.append(f"{index} {position} {flop} {position % 2}")
    return lines


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("write", "check"):
        fail("usage: scan_order.py write|check CHAINS_TXT ORDER_TXT")
    lines = order_lines(read_chains(sys.argv[2]))
    if sys.argv[1] == "write":
        with open(sys.argv[3], "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"PASS scan_order: {len(lines)} lines written")
        return
    try:
        found = open(sys.argv[3]).read().splitlines()
    except OSError as error:
        fail(str(error))
    if found != lines:
        fail(f"{sys.argv[3]} differs from the layout's chains")
    print(f"PASS scan_order: {sys.argv[3]} matches the layout's chains")


if __name__ == "__main__":
    main()

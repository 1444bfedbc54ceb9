#!/usr/bin/env python3
# ==============================================================================
# reset_term_check.py : job_ready's clock-to-output against a reference
# ==============================================================================
"""Usage: reset_term_check.py PORTS_RPT REFERENCE_PS TOLERANCE_PS

PORTS_RPT is the hand-off's 8_handoff_ports_ss.rpt. job_ready is its
register ANDed with the inverted core reset, so its longest clock-to-output
at 5 fF follows the reset term. res_valid is printed beside it.
"""

import sys


def fail(message):
    print(f"FAIL reset_term_check: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        fail("usage: reset_term_check.py PORTS_RPT REFERENCE_PS TOLERANCE_PS")
    try:
        reference, tolerance = float(sys.argv[2]), float(sys.argv[3])
        lines = open(sys.argv[1]).read().splitlines()
    except (OSError, ValueError) as error:
        fail(str(error))
    if not lines or "clock to output" not in lines[0]:
        fail(f"{sys.argv[1]} is not a hand-off port report")
    header = lines[1].split()
    if header[-1] != "longest":
        fail(f"unexpected header: {lines[1]}")
    rows = {}
    for line in lines[2:]:
        fields = line.split()
        if len(fields) != len(header):
            fail(f"unread line: {line}")
        rows[fields[0]] = fields
    figures = {}
    for pin in ("job_ready", "res_valid"):
        if pin not in rows or rows[pin][-1] == "-":
            fail(f"no clock-to-output row for {pin}")
        figures[pin] = float(rows[pin][-1])
    delta = figures["job_ready"] - reference
    verdict = "PASS" if abs(delta) <= tolerance else "FAIL"
    print(f"{verdict} reset_term_check: job_ready {figures['job_ready']:.1f} ps against {reference:.1f} "
          f"({delta:+.1f}, within {tolerance:.1f}), res_valid {figures['res_valid']:.1f} ps")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Insertion of clk by group at one mode and corner, side by side for several runs.

Reads the "insertion of GROUP" and summary lines that scripts/check_clocks.tcl prints and writes
an RST list-table of earliest to latest (mean) in ps for each group and run.

usage: clock_groups.py MODE CORNER LABEL=LOG [LABEL=LOG ...]
"""

import re
import sys


def fail(message):
    print(f"clock_groups: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def read(path, mode, corner):
    groups = {}
    total = None
    head = f"check_clocks {mode} {corner}: clk"
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        if not line.startswith(head):
            continue
        match = re.match(re.escape(head) + r" insertion of (.+), (\d+) pins, ([\d.]+) to ([\d.]+) ps \(mean ([\d.]+)\)$", line)
        if match:
            groups[match.group(1)] = (int(match.group(2)), match.group(3), match.group(4), match.group(5))
            continue
        match = re.match(re.escape(head) + r", \d+ tree pins, (\d+) clock pins, insertion ([\d.]+) to ([\d.]+) ps \(mean ([\d.]+), early mean [\d.]+\), skew ([\d.]+) ps", line)
        if match:
            total = (int(match.group(1)), match.group(2), match.group(3), match.group(4), match.group(5))
    if not groups or total is None:
        fail(f"{path} has no clk insertion at {mode} {corner}")
    return groups, total


def main():
    if len(sys.argv) < 4:
        fail("usage: clock_groups.py MODE CORNER LABEL=LOG [LABEL=LOG ...]")
    mode, corner = sys.argv[1], sys.argv[2]
    runs = []
    for argument in sys.argv[3:]:
        if "=" not in argument:
            fail(f"{argument} is not LABEL=LOG")
        label, path = argument.split("=", 1)
        runs.append((label, *read(path, mode, corner)))
    names = sorted(set().union(*(groups.keys() for _, groups, _ in runs)))
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Group")
    print("     - Pins")
    for label, _, _ in runs:
        print(f"     - {label}")
    for name in names:
        pins = {groups[name][0] for _, groups, _ in runs if name in groups}
        print(f"   * - {name}")
        print(f"     - {', '.join(str(count) for count in sorted(pins))}")
        for _, groups, _ in runs:
            if name in groups:
                _, low, high, mean = groups[name]
                print(f"     - {low} to {high} ({mean})")
            else:
                print("     - none")
    print("   * - every clk pin")
    print(f"     - {', '.join(str(count) for count in sorted({total[0] for _, _, total in runs}))}")
    for _, _, total in runs:
        print(f"     - {total[1]} to {total[2]} ({total[3]}), skew {total[4]}")


main()

#!/usr/bin/env python3
"""Timing arc comparison of two Liberty views"""

import argparse
import re
import sys


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# Read every table value of every arc
def read_arcs(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    arcs = {}
    pin = None
    bus = None
    related = None
    timing_type = None
    depth = 0
    pin_depth = None
    bus_depth = None
    timing_depth = None
    table = None
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        match = re.match(r'bus\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', stripped)
        if match:
            bus = match.group(1)
            bus_depth = depth
        match = re.match(r'pin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', stripped)
        if match:
            pin = match.group(1)
            pin_depth = depth
        if re.match(r'timing\s*\(\s*\)\s*\{', stripped):
            timing_depth = depth
            related = None
            timing_type = "combinational"
        match = re.match(r'related_pin\s*:\s*"?([\w\[\]]+)"?\s*;', stripped)
        if match:
            related = match.group(1)
        match = re.match(r'timing_type\s*:\s*"?(\w+)"?\s*;', stripped)
        if match:
            timing_type = match.group(1)
        match = re.match(r'(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)'
                         r'\s*\(\s*[\w]*\s*\)\s*\{', stripped)
        if match and timing_depth is not None:
            table = match.group(1)
        match = re.match(r'values\s*\((.*)', stripped)
        if match and table is not None:
            numbers = re.findall(r'-?\d+\.?\d*(?:[eE][-+]?\d+)?', match.group(1))
            if not numbers:
                fail(f"{path}:{number}: no values on the line")
            name = pin if pin is not None else bus
            key = (name, related, timing_type, table)
            arcs.setdefault(key, []).extend(float(value) for value in numbers)
        depth += stripped.count("{") - stripped.count("}")
        if timing_depth is not None and depth <= timing_depth:
            timing_depth = None
            table = None
        if table is not None and "}" in stripped and "values" not in stripped:
            table = None
        if pin_depth is not None and depth <= pin_depth:
            pin = None
            pin_depth = None
        if bus_depth is not None and depth <= bus_depth:
            bus = None
            bus_depth = None
    if not arcs:
        fail(f"{path}: no timing tables found")
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", type=int, default=20, help="arcs to list, largest change first")
    args = parser.parse_args()

    print(f"reading {args.before}")
    before = read_arcs(args.before)
    print(f"reading {args.after}")
    after = read_arcs(args.after)

    # Match arcs by pin, related pin, type and table
    missing = sorted(set(before) - set(after))
    added = sorted(set(after) - set(before))
    for key in missing:
        print(f"only in {args.before}: {key}")
    for key in added:
        print(f"only in {args.after}: {key}")
    changes = []
    for key in sorted(set(before) & set(after)):
        if len(before[key]) != len(after[key]):
            fail(f"table size differs for {key}")
        difference = max((b - a for a, b in zip(before[key], after[key])), key=abs)
        changes.append((difference, key))
    changes.sort(key=lambda change: abs(change[0]), reverse=True)
    print(f"{len(changes)} tables compared, {sum(1 for d, _ in changes if d != 0)} differ")
    print(f"{'pin':<18} {'related':<10} {'type':<22} {'table':<16} {'largest change, ns':>18}")
    for difference, (pin, related, timing_type, table) in changes[:args.top]:
        print(f"{pin:<18} {str(related):<10} {timing_type:<22} {table:<16} {difference:+18.4f}")
    return 1 if missing or added else 0


if __name__ == "__main__":
    sys.exit(main())

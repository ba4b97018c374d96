#!/usr/bin/env python3
# Netlist comparison by unit

import argparse
import re
import sys
from collections import Counter

TOP = "(top)"
OPENING = {"(", "{", "["}
CLOSING = {")", "}", "]"}
TOKEN = re.compile(
    r"\s+|/\*.*?\*/|//[^\n]*|\(\*.*?\*\)"
    r"|(\\\S+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d*'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)"
    r"|([()\[\]{},;.:=#])",
    re.S,
)


class NetlistError(Exception):
    pass


def tokens(text, path):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: unparsed text '{text[position:position + 40].splitlines()[0]}'")
        position = match.end()
        escaped, word, number, mark = match.groups()
        if escaped:
            yield escaped[1:]
        elif word or number or mark:
            yield word or number or mark


class Reader:
    """One flat module of a gate netlist: its ports and its cells with their pin connections"""

    def __init__(self, path):
        self.path = path
        try:
            with open(path) as netlist:
                text = netlist.read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error.strerror}")
        if not text.strip():
            raise NetlistError(f"{path} is empty")
        self.tokens = list(tokens(text, path))
        self.position = 0
        self.module = None
        self.ports = {}
        self.cells = {}
        self.assigns = {}
        self.read()

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.path}: file ends inside module {self.module}")
        if expected is not None and token != expected:
            raise NetlistError(f"{self.path}: expected '{expected}' in module {self.module}, found '{token}'")
        self.position += 1
        return token

    def expression(self, stops):
        """Read up to a stop mark outside brackets, as one string with bit selects joined to their names"""
        parts = []
        depth = 0
        while depth or self.peek() not in stops:
            token = self.take()
            depth += (token in OPENING) - (token in CLOSING)
            parts.append(token)
        return re.sub(r"\s*([\[\]:])\s*", r"\1", " ".join(parts))

    def read(self):
        self.take("module")
        self.module = self.take()
        if self.peek() == "(":
            self.take("(")
            self.expression([")"])
            self.take(")")
        self.take(";")
        while (keyword := self.take()) != "endmodule":
            if keyword in ("input", "output", "inout", "wire"):
                width = 1
                if self.peek() == "[":
                    self.take("[")
                    high = int(self.take())
                    self.take(":")
                    low = int(self.take())
                    self.take("]")
                    width = abs(high - low) + 1
                while True:
                    name = self.take()
                    if keyword != "wire":
                        self.ports[name] = (keyword, width)
                    if self.take() == ";":
                        break
            elif keyword == "assign":
                target = self.expression(["="])
                self.take("=")
                self.assigns[target] = self.expression([";"])
                self.take(";")
            else:
                self.read_cell(keyword)
        if self.peek() is not None:
            raise NetlistError(f"{self.path}: more than one module; a flat netlist has one")
        if not self.cells:
            raise NetlistError(f"{self.path}: module {self.module} has no cell")

    def read_cell(self, cell_type):
        if self.peek() == "#":
            raise NetlistError(f"{self.path}: cell of type {cell_type} has parameters; a gate netlist has none")
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression([")"])
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.cells:
            raise NetlistError(f"{self.path}: cell {name} appears twice")
        self.cells[name] = (cell_type, pins)


def unit_of_name(name):
    return name.split(".", 1)[0] if "." in name else None


def unit_of_cell(name, pins):
    """The instance in front of the cell's name; else the one that names most nets at its pins; else the top"""
    unit = unit_of_name(name)
    if unit:
        return unit
    votes = Counter()
    for net in pins.values():
        for part in net.split():
            if unit := unit_of_name(part):
                votes[unit] += 1
    if not votes:
        return TOP
    return sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]


def read(path):
    print(f"Reading {path}", flush=True)
    netlist = Reader(path)
    print(f"  module {netlist.module}: {len(netlist.ports)} ports, {len(netlist.cells)} cells, "
          f"{len(netlist.assigns)} assignments", flush=True)
    return netlist


def main():
    parser = argparse.ArgumentParser(description="Report the cells that differ between two flat gate netlists, by unit")
    parser.add_argument("first", help="netlist A")
    parser.add_argument("second", help="netlist B")
    parser.add_argument("--allow", action="append", default=[],
                        help="unit allowed to differ, such as u_input; may be repeated or comma separated")
    parser.add_argument("--limit", type=int, default=0, help="details printed per unit, 0 for all")
    arguments = parser.parse_args()
    allowed = {unit for entry in arguments.allow for unit in entry.split(",") if unit}

    try:
        first = read(arguments.first)
        second = read(arguments.second)
    except NetlistError as error:
        print(f"ERROR: {error}", flush=True)
        return 2

    # Collect the differences of each unit
    print("Comparing cells", flush=True)
    details = {}
    counts = {}

    def note(unit, kind, text):
        counts.setdefault(unit, Counter())[kind] += 1
        details.setdefault(unit, []).append(text)

    if first.module != second.module:
        note(TOP, "ports", f"module name {first.module} -> {second.module}")
    for port in sorted(set(first.ports) | set(second.ports)):
        if first.ports.get(port) != second.ports.get(port):
            note(TOP, "ports", f"port {port}: {first.ports.get(port)} -> {second.ports.get(port)}")
    for target in sorted(set(first.assigns) | set(second.assigns)):
        if first.assigns.get(target) != second.assigns.get(target):
            unit = unit_of_name(target) or TOP
            note(unit, "assignments", f"assign {target}: {first.assigns.get(target)} -> {second.assigns.get(target)}")
    for name in sorted(set(first.cells) | set(second.cells)):
        if name not in second.cells:
            cell_type, pins = first.cells[name]
            note(unit_of_cell(name, pins), "only_A", f"only in A: {name} ({cell_type})")
            continue
        if name not in first.cells:
            cell_type, pins = second.cells[name]
            note(unit_of_cell(name, pins), "only_B", f"only in B: {name} ({cell_type})")
            continue
        type_a, pins_a = first.cells[name]
        type_b, pins_b = second.cells[name]
        unit = unit_of_cell(name, pins_a)
        if type_a != type_b:
            note(unit, "type", f"type of {name}: {type_a} -> {type_b}")
        changed = [pin for pin in sorted(set(pins_a) | set(pins_b)) if pins_a.get(pin) != pins_b.get(pin)]
        if changed:
            note(unit, "connections", f"pins of {name}: " + ", ".join(
                f"{pin} {pins_a.get(pin)} -> {pins_b.get(pin)}" for pin in changed))

    # Report
    kinds = ["only_A", "only_B", "type", "connections", "assignments", "ports"]
    units = sorted(set(unit_of_cell(name, pins) for netlist in (first, second)
                       for name, (_, pins) in netlist.cells.items()) | set(counts))
    cells = Counter(unit_of_cell(name, pins) for name, (_, pins) in first.cells.items())
    print("")
    print(f"{'unit':<18} {'cells_A':>8} " + " ".join(f"{kind:>11}" for kind in kinds) + "  verdict")
    failed = []
    for unit in units:
        unit_counts = counts.get(unit, Counter())
        differs = sum(unit_counts.values()) > 0
        verdict = "same" if not differs else ("allowed" if unit in allowed else "DIFFERS")
        if differs and unit not in allowed:
            failed.append(unit)
        print(f"{unit:<18} {cells[unit]:>8} " + " ".join(f"{unit_counts[kind]:>11}" for kind in kinds) + f"  {verdict}")
    for unit in units:
        if unit in details:
            lines = details[unit]
            shown = lines if not arguments.limit else lines[:arguments.limit]
            print(f"\n{unit}: {len(lines)} differences")
            for line in shown:
                print(f"  {line}")
            if len(shown) < len(lines):
                print(f"  ... {len(lines) - len(shown)} more")
    print("")
    print("Cells without an instance prefix are counted with the instance that names most nets at their pins, "
          "or with the top when none does.")
    if failed:
        print(f"FAIL: differences outside {', '.join(sorted(allowed)) or 'no allowed unit'}: {', '.join(failed)}")
        return 1
    print(f"PASS: no difference outside {', '.join(sorted(allowed)) or 'no allowed unit'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

"""Prove named registers' next states equal in two gate netlists.

The smallest stand-in for points that sign-off's equivalence check leaves undecided. For
each register named, the check takes the cone of logic in front of the register in
both netlists, from the register's data input back to flip-flops, macros and ports.
The cut points are matched by name: a flip-flop by its instance name, a macro output
by instance and pin, a port by its name. Scan flip-flops select their scan data when
their scan enable is high, and the held ports (scan_en and scan_mode at 0 by default,
functional mode) are tied to their values. Yosys builds a miter of the two cones from
the kit's Liberty functions and proves it with its SAT solver, with no conflict limit;
only the time-out bounds it. The check is stronger than a proof under reachable states:
a leaf that one cone reads and the other does not is a free input to both.

A proof, a counterexample, a time-out and a netlist that cannot be read are each
reported; only a proof of every register named passes. --self-test breaks the second
netlist's cone (one gate of each register's cone inverted) and passes only when the
check then fails for every register. --expect differs passes only where every register
is shown to differ, as for a netlist from before a change of those registers.
"""

import argparse
import os
import re
import subprocess
import sys
import time

sys.setrecursionlimit(100000)

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import Netlist, NetlistError  # noqa: E402

LIBERTY = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lib",
                       "sg13g2_stdcell_slow_1p08V_125C.lib")
CUT_PINS = ("CLK", "GATE", "GATE_N")
SCAN_FLOP = re.compile(r"sg13g2_sdf")
TIE = {"sg13g2_tiehi": "1'b1", "sg13g2_tielo": "1'b0"}


class CheckError(Exception):
    pass


def is_cut(netlist, instance):
    """A flip-flop, latch, clock gate or macro ends a cone"""
    cell, connections = netlist.instances[instance]
    return cell.startswith("RM_") or any(pin in connections for pin in CUT_PINS)


class Cone:
    """The logic in front of one register's next state"""

    def __init__(self, netlist, register, held):
        if register not in netlist.instances:
            raise CheckError(f"{netlist.path}: no instance {register}")
        self.netlist = netlist
        self.held = held
        self.leaves = {}
        self.cells = []
        self.nets = {}
        cell, connections = netlist.instances[register]
        if "D" not in connections or "CLK" not in connections:
            raise CheckError(f"{register} is a {cell}, not a flip-flop with D and CLK")
        self.data = self.net(connections["D"])
        if SCAN_FLOP.match(cell):
            for pin in ("SCD", "SCE"):
                if pin not in connections:
                    raise CheckError(f"{register}: scan flip-flop {cell} without {pin}")
            self.scan = (self.net(connections["SCE"]), self.net(connections["SCD"]))
        else:
            self.scan = None

    def net(self, name):
        """Walk back from a net; returns the expression of the net in the cone's Verilog"""
        if name is None:
            raise CheckError("an unconnected pin in a cone")
        name = self.netlist.resolve(name)
        if name in ("1'b0", "1'b1"):
            return name
        if name in self.nets:
            return self.nets[name]
        driver = self.netlist.drivers.get(name)
        if driver is None:
            if self.netlist.ports.get(name) == "input":
                expression = self.held.get(name) or self.leaf(f"port {name}")
            else:
                expression = self.leaf(f"undriven {name}")
        else:
            instance, pin = driver
            cell, connections = self.netlist.instances[instance]
            if cell in TIE:
                expression = TIE[cell]
            elif is_cut(self.netlist, instance):
                expression = self.leaf(f"{instance}/{pin}")
            else:
                expression = f"n{len(self.nets)}"
                self.nets[name] = expression
                inputs = {}
                for other, net in connections.items():
                    if other == pin:
                        continue
                    direction = self.netlist.pins.get(cell, {}).get(other)
                    if direction != "input":
                        raise CheckError(f"{instance}: cell {cell} pin {other} is not a single-output cell's input")
                    inputs[other] = net
                index = len(self.cells)
                self.cells.append(None)
                resolved = {other: self.net(net) for other, net in inputs.items()}
                self.cells[index] = (cell, instance, pin, expression, resolved)
        self.nets[name] = expression
        return expression

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = None
        return ("leaf", key)


def verilog(cone, module, leaf_names, invert=None):
    """The cone as a module of kit cells with every leaf as an input"""
    def text(expression):
        if isinstance(expression, tuple):
            return leaf_names[expression[1]]
        return expression

    lines = [f"module {module} ({', '.join(['d'] + [leaf_names[k] for k in sorted(leaf_names)])});", "  output d;"]
    lines += [f"  input {leaf_names[k]};" for k in sorted(leaf_names)]
    lines += [f"  wire {expression};" for _, _, _, expression, _ in cone.cells]
    for index, (cell, instance, pin, expression, inputs) in enumerate(cone.cells):
        target = expression
        if invert == index:
            target = f"{expression}_broken"
            lines.append(f"  wire {target};")
            lines.append(f"  assign {expression} = ~{target};")
        pins = ", ".join([f".{pin}({target})"] + [f".{other}({text(net)})" for other, net in sorted(inputs.items())])
        lines.append(f"  {cell} c{index} ({pins}); // {instance}")
    data = text(cone.data)
    if cone.scan:
        enable, scan_data = (text(x) for x in cone.scan)
        lines.append(f"  assign d = {enable} ? {scan_data} : {data};")
    else:
        lines.append(f"  assign d = {data};")
    lines.append("endmodule")
    return "\n".join(lines)


def prove(register, reference, layout, held, work, timeout, invert=False):
    """Returns (verdict, text): verdict is 'proved', 'differs' or an error"""
    cones = [Cone(reference, register, held), Cone(layout, register, held)]
    keys = sorted(set(cones[0].leaves) | set(cones[1].leaves))
    leaf_names = {key: f"l{index}" for index, key in enumerate(keys)}
    broken = None
    if invert:
        if not cones[1].cells:
            raise CheckError(f"{register}: no gate in the cone to break")
        broken = len(cones[1].cells) // 2
    safe = re.sub(r"[^\w]+", "_", register).strip("_")
    os.makedirs(work, exist_ok=True)
    source = os.path.join(work, f"{safe}.v")
    with open(source, "w") as out:
        out.write("// Generated by scripts/check_points.py: the cones of one register in two netlists\n")
        out.write(verilog(cones[0], "cone_reference", leaf_names) + "\n")
        out.write(verilog(cones[1], "cone_layout", leaf_names, broken) + "\n")
        for key in keys:
            out.write(f"// {leaf_names[key]} = {key}\n")
    script = (f"read_liberty -ignore_miss_func {LIBERTY}; read_verilog {source}; "
              "hierarchy -check; flatten; miter -equiv -flatten -make_assert cone_reference cone_layout miter; "
              "hierarchy -top miter; sat -verify -prove-asserts -show-inputs miter")
    log = os.path.join(work, f"{safe}.log")
    start = time.time()
    try:
        result = subprocess.run(["yosys", "-l", log, "-p", script], stdout=subprocess.DEVNULL,
                                stderr=subprocess.DEVNULL, timeout=timeout)
    except subprocess.TimeoutExpired:
        return "timeout", f"no decision in {timeout} s"
    seconds = time.time() - start
    with open(log) as text:
        output = text.read()
    size = (f"{len(cones[0].cells)} and {len(cones[1].cells)} cells, {len(keys)} leaves, {seconds:.1f} s")
    if result.returncode == 0 and "SAT proof finished - no model found: SUCCESS!" in output:
        return "proved", size
    if "SAT proof finished - model found: FAIL!" in output:
        return "differs", size
    return "error", f"yosys exit {result.returncode}, see {log}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--reference", required=True, help="the synthesised netlist")
    parser.add_argument("--layout", required=True, help="the layout's netlist")
    parser.add_argument("--register", action="append", required=True, help="a register instance name")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in every cone")
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each register")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--expect", choices=("proved", "differs"), default="proved")
    args = parser.parse_args()

    held = {"scan_en": "1'b0", "scan_mode": "1'b0"}
    for item in args.hold:
        port, _, value = item.partition("=")
        if value not in ("0", "1"):
            parser.error(f"--hold {item}: the value must be 0 or 1")
        held[port] = f"1'b{value}"
    lines = [f"reference {args.reference}", f"layout {args.layout}",
             "held " + ", ".join(f"{k} = {v[-1]}" for k, v in sorted(held.items()))]
    status = 0
    try:
        reference, layout = Netlist(args.reference), Netlist(args.layout)
        for port in held:
            for netlist in (reference, layout):
                if netlist.ports.get(port) != "input":
                    raise CheckError(f"{netlist.path}: held port {port} is not an input")
        for register in args.register:
            verdict, text = prove(register, reference, layout, held, args.work, args.timeout, args.self_test)
            if args.self_test:
                ok = verdict == "differs"
                lines.append(f"{'pass' if ok else 'FAIL'} self-test {register}: broken cone gives '{verdict}' ({text})")
            else:
                ok = verdict == args.expect
                lines.append(f"{'pass' if ok else 'FAIL'} {register}: {verdict}, expected {args.expect} ({text})")
            status |= 0 if ok else 1
    except (NetlistError, CheckError, OSError) as error:
        lines.append(f"FAIL cannot run: {error}")
        status = 1
    lines.append("PASS" if status == 0 else "FAIL")
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Four-state check after reset

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import Netlist, NetlistError, is_buffer, is_inverter, simulate

RESULT_BEATS = 225
TESTBENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_xprop_tb.v")


def first_frame(path):
    """Beat and wait words of a stimulus file up to the beat that closes its first frame"""
    words = []
    with open(path) as stimulus:
        for line in stimulus:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if not re.fullmatch(r"[0-9a-fA-F]{8}", line):
                raise NetlistError(f"{path}: unparsed line '{line[:40]}'")
            word = int(line, 16)
            kind = word >> 28
            if kind == 2 and not words:
                continue
            if kind not in (0, 1):
                raise NetlistError(f"{path}: event kind {kind} before the first frame closes")
            words.append(line)
            if kind == 0 and word >> 14 & 1:
                return words
    raise NetlistError(f"{path}: no beat closes a frame")


def unreset_copy(source, target):
    """Copy a netlist with the flop behind m_axis_tvalid loading its own output, so it never leaves X"""
    netlist = Netlist(source)
    net = netlist.resolve("m_axis_tvalid")
    while True:
        if net not in netlist.drivers:
            raise NetlistError("self-test: m_axis_tvalid has no driver")
        inst, _ = netlist.drivers[net]
        cell, connections = netlist.instances[inst]
        if re.match(r"sg13g2_s?df", cell):
            break
        if not (is_buffer(cell) or is_inverter(cell)):
            raise NetlistError(f"self-test: m_axis_tvalid comes from {cell}, not from a flop")
        net = connections["A"]
    with open(source) as netlist_file:
        text = netlist_file.read()
    name = re.escape(inst)
    match = re.search(r"(\\" + name + r"\s|\b" + name + r"\s)", text)
    end = text.index(";", match.end())
    statement = text[match.end():end]
    output = re.search(r"\.Q\s*\(([^()]*)\)", statement).group(1)
    statement, count = re.subn(r"\.D\s*\([^()]*\)", lambda _: f".D({output})", statement, count=1)
    if count != 1:
        raise NetlistError(f"self-test: {inst} has no D pin")
    with open(target, "w") as netlist_file:
        netlist_file.write(text[:match.end()] + statement + text[end:])
    return inst


def check(netlist_path, stimulus, work, lines):
    print(f"Reading {netlist_path}", flush=True)
    netlist = Netlist(netlist_path)
    words = first_frame(stimulus)
    beats = sum(1 for word in words if int(word, 16) >> 28 == 0)
    os.makedirs(work, exist_ok=True)
    stimulus_file = os.path.join(work, "stimulus.hex")
    with open(stimulus_file, "w") as memory:
        memory.write("\n".join(words) + "\n")

    # Reset, idle for 300 cycles, one frame, then the drain
    print(f"Simulating reset, idle cycles and a frame of {beats} beats", flush=True)
    output = simulate(netlist, TESTBENCH, "check_xprop_tb", work, [f"+stimulus={stimulus_file}", f"+words={len(words)}"])
    unknown_lines = []
    by_output = None
    figures = None
    for line in output.splitlines():
        if line.startswith("UNKNOWN "):
            unknown_lines.append(line)
        elif match := re.fullmatch(r"UNKNOWN_CYCLES((?: \w+ \d+){6})", line):
            fields = match.group(1).split()
            by_output = {name: int(count) for name, count in zip(fields[::2], fields[1::2])}
        elif match := re.fullmatch(r"END checked (\d+) beats_in (\d+) beats_out (\d+) unknown (\d+)", line):
            figures = [int(value) for value in match.groups()]
        elif not re.search(r"\$finish called at", line):
            raise NetlistError(f"unparsed simulation line: {line[:100]}")
    if figures is None or by_output is None:
        raise NetlistError("the simulation did not finish")
    checked, beats_in, beats_out, unknown = figures

    # Judge
    failures = 0
    items = [
        (unknown == 0, f"cycles with an unknown control output: {unknown} of {checked} after reset"),
        (beats_in == beats, f"input beats accepted: {beats_in} of {beats}"),
        (beats_out == RESULT_BEATS, f"output beats with m_axis_tvalid: {beats_out} (one result packet is {RESULT_BEATS})"),
    ]
    for passed, text in items:
        lines.append(f"{'PASS' if passed else 'FAIL'}  {text}")
        failures += not passed
    for name, count in by_output.items():
        if count:
            lines.append(f"      {name} unknown in {count} cycles")
    lines.extend("      " + line for line in unknown_lines[:3])
    return failures


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of control outputs after reset")
    parser.add_argument("--netlist", action="append", help="gate netlist, may be given more than once")
    parser.add_argument("--stimulus", default="tests/cases/clean.in.hex")
    parser.add_argument("--report", default="build/bluefish_rsd/reports/check_xprop.txt")
    parser.add_argument("--work", default="build/bluefish_rsd/check_xprop")
    parser.add_argument("--self-test", action="store_true", help="leave m_axis_tvalid unreset and expect a failure")
    arguments = parser.parse_args()
    netlists = arguments.netlist or ["build/bluefish_rsd/1_synth.v"]
    if arguments.self_test:
        arguments.report = arguments.report.replace(".txt", "_self_test.txt")
        arguments.work = os.path.join(arguments.work, "self_test")
        netlists = netlists[:1]
    if os.path.exists(arguments.report):
        os.remove(arguments.report)

    lines = ["Four-state check: s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tdest and scan_out",
             "must be 0 or 1 in every cycle after rst_n rises. Icarus Verilog with the kit cell and SRAM models, zero",
             f"delay but 0.1 ns from clock to Q, flops start X, 16 reset cycles, 300 idle cycles, the first frame of {arguments.stimulus},",
             "1,100 drain cycles."]
    failures = 0
    for netlist_path in netlists:
        lines += ["", f"Netlist {netlist_path}"]
        work = os.path.join(arguments.work, os.path.splitext(os.path.basename(netlist_path))[0])
        try:
            if not os.path.isfile(netlist_path):
                raise NetlistError(f"{netlist_path} is missing")
            if arguments.self_test:
                os.makedirs(work, exist_ok=True)
                broken = os.path.join(work, "broken.v")
                victim = unreset_copy(netlist_path, broken)
                print(f"Self-test: {victim} loads its own output in a copy", flush=True)
                lines.append(f"Self-test: {victim} loads its own output, so m_axis_tvalid stays unknown")
                netlist_path = broken
            failures += check(netlist_path, arguments.stimulus, work, lines)
        except NetlistError as error:
            failures += 1
            lines.append(f"FAIL  could not run: {error}")
    lines += ["", f"RESULT {'PASS' if failures == 0 else 'FAIL'}"]

    if arguments.self_test:
        caught = any(re.fullmatch(r"FAIL  cycles with an unknown control output: (\d+) of \1 after reset", line) for line in lines)
        lines.append(f"SELF-TEST {'PASS: the unreset output was caught' if caught else 'FAIL: the unreset output was not caught'}")
    os.makedirs(os.path.dirname(arguments.report), exist_ok=True)
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if arguments.self_test:
        return 0 if caught else 1
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Scan shift check

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import Netlist, NetlistError, is_buffer, is_inverter, simulate

CHAINS = 8
COMPARE_BITS = 96
TESTBENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_scan_tb.v")


def scan_targets(netlist, net, inverted, outputs):
    """Scan data inputs and scan output ports behind a net, through buffers, inverters and the output gates"""
    found = []
    if net in outputs:
        found.append(("port", outputs[net], inverted))
    for inst, pin in netlist.loads.get(net, []):
        cell, connections = netlist.instances[inst]
        if pin == "SCD":
            found.append(("flop", inst, inverted))
        elif is_buffer(cell) or is_inverter(cell) or (inst.startswith("scan_out_gate_") and pin == "A"):
            output = connections.get("X") or connections.get("Y")
            if output:
                found += scan_targets(netlist, output, inverted != is_inverter(cell), outputs)
    return found


def trace_chain(netlist, chain, outputs):
    """The flops from scan_in[chain] to its scan output, and whether the data arrives inverted"""
    flops = []
    visited = set()
    targets = scan_targets(netlist, netlist.resolve(f"scan_in[{chain}]"), False, outputs)
    while True:
        if len(targets) != 1:
            names = ", ".join(str(target[1]) for target in targets[:4])
            raise NetlistError(f"chain {chain} after {len(flops)} flops: {len(targets)} scan successors ({names})")
        kind, target, inverted = targets[0]
        if kind == "port":
            if target != chain:
                raise NetlistError(f"chain {chain} ends at scan_out[{target}]")
            return flops, inverted
        if target in visited:
            raise NetlistError(f"chain {chain} loops at {target}")
        visited.add(target)
        flops.append(target)
        connections = netlist.instances[target][1]
        targets = []
        if connections.get("Q"):
            targets += scan_targets(netlist, connections["Q"], inverted, outputs)
        if connections.get("Q_N"):
            targets += scan_targets(netlist, connections["Q_N"], not inverted, outputs)


def break_chain(source, target, flop):
    """Copy a netlist with the scan enable of one flop tied low"""
    with open(source) as netlist:
        text = netlist.read()
    name = re.escape(flop)
    match = re.search(r"(\\" + name + r"\s|\b" + name + r"\s)", text)
    if not match:
        raise NetlistError(f"self-test: {flop} not found in {source}")
    end = text.index(";", match.end())
    statement, count = re.subn(r"\.SCE\s*\([^()]*\)", ".SCE(1'b0)", text[match.end():end], count=1)
    if count != 1:
        raise NetlistError(f"self-test: {flop} has no SCE pin")
    with open(target, "w") as netlist:
        netlist.write(text[:match.end()] + statement + text[end:])


def check(netlist_path, work, lines):
    print(f"Reading {netlist_path}", flush=True)
    netlist = Netlist(netlist_path)
    outputs = {netlist.resolve(f"scan_out[{chain}]"): chain for chain in range(CHAINS)}
    for chain in range(CHAINS):
        for port in (f"scan_in[{chain}]", f"scan_out[{chain}]"):
            if port not in netlist.ports:
                raise NetlistError(f"port {port} is missing")

    # Trace the chains
    print("Tracing the scan chains", flush=True)
    chains = [trace_chain(netlist, chain, outputs) for chain in range(CHAINS)]
    lengths = [len(flops) for flops, _ in chains]
    print(f"  chain lengths {lengths}", flush=True)
    flops = [name for name, (cell, _) in netlist.instances.items() if re.match(r"sg13g2_s?df", cell)]
    spares = [name for name in flops if name.startswith("spare_")]
    flops = [name for name in flops if not name.startswith("spare_")]
    chained = sum(lengths)
    spares_chained = [name for members, _ in chains for name in members if name.startswith("spare_")]
    print(f"  {len(flops)} design flops, {len(spares)} spare flops left out", flush=True)

    # Shift a random pattern through all chains at once
    cycles = max(lengths) + COMPARE_BITS
    generator = random.Random(2024)
    pattern = [[generator.randint(0, 1) for _ in range(CHAINS)] for _ in range(cycles)]
    os.makedirs(work, exist_ok=True)
    pattern_file = os.path.join(work, "pattern.mem")
    with open(pattern_file, "w") as memory:
        for bits in pattern:
            memory.write("".join(str(bit) for bit in reversed(bits)) + "\n")
    print(f"Simulating {cycles} shift cycles", flush=True)
    output = simulate(netlist, TESTBENCH, "check_scan_tb", work, [f"+cycles={cycles}", f"+pattern={pattern_file}"])

    # Read the sampled outputs
    samples = {}
    finished = False
    for line in output.splitlines():
        if match := re.fullmatch(r"SHIFT (\d+) ([01xz]{8})", line):
            samples[int(match.group(1))] = match.group(2)[::-1]
        elif re.fullmatch(rf"END {cycles}", line):
            finished = True
        elif not re.search(r"\$finish called at", line):
            raise NetlistError(f"unparsed simulation line: {line[:80]}")
    if not finished or len(samples) != cycles:
        raise NetlistError(f"simulation stopped after {len(samples)} of {cycles} cycles")

    # Compare each chain's output with its input, delayed by the chain length
    lines.append(f"{'chain':<6} {'flops':>6} {'inverted':>9} {'first known':>12} {'mismatches':>11}  result")
    failures = 0
    for chain, (members, inverted) in enumerate(chains):
        length = len(members)
        known = [cycle for cycle in range(cycles) if samples[cycle][chain] in "01"]
        first = known[0] if known else None
        mismatches = 0
        for cycle in range(cycles):
            expected = str(pattern[cycle - length][chain] ^ inverted) if cycle >= length else "x"
            if samples[cycle][chain] != expected:
                mismatches += 1
        verdict = "PASS" if mismatches == 0 and first == length else "FAIL"
        failures += verdict == "FAIL"
        lines.append(f"{chain:<6} {length:>6} {'yes' if inverted else 'no':>9} {str(first):>12} {mismatches:>11}  {verdict}")
    verdict = "PASS" if chained == len(flops) else "FAIL"
    failures += verdict == "FAIL"
    lines.append(f"flops on the chains: {chained} of {len(flops)}  {verdict}")
    verdict = "PASS" if not spares_chained else "FAIL"
    failures += verdict == "FAIL"
    lines.append(f"spare flops left out: {len(spares)}, on the chains: {len(spares_chained)}  {verdict}")
    return failures, chains


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain")
    parser.add_argument("--netlist", default="build/bluefish_rsd/6_final.v")
    parser.add_argument("--report", default="build/bluefish_rsd/reports/check_scan.txt")
    parser.add_argument("--work", default="build/bluefish_rsd/check_scan")
    parser.add_argument("--self-test", action="store_true", help="break one chain and expect the check to fail")
    arguments = parser.parse_args()
    if arguments.self_test:
        arguments.report = arguments.report.replace(".txt", "_self_test.txt")
        arguments.work = os.path.join(arguments.work, "self_test")
    if os.path.exists(arguments.report):
        os.remove(arguments.report)

    lines = [f"Scan shift check of {arguments.netlist}",
             "Icarus Verilog with the kit cell and SRAM models, zero delay but 0.1 ns from clock to Q, scan_mode 1, scan_en 1,",
             "40 ns shift clock.",
             f"Each chain must put out X for exactly its traced length, then {COMPARE_BITS} random bits as shifted in.", ""]
    try:
        netlist_path = arguments.netlist
        if not os.path.isfile(netlist_path):
            raise NetlistError(f"{netlist_path} is missing")
        if arguments.self_test:
            # Tie one scan enable low in the middle of chain 0, which must break that chain
            netlist = Netlist(netlist_path)
            outputs = {netlist.resolve(f"scan_out[{chain}]"): chain for chain in range(CHAINS)}
            members, _ = trace_chain(netlist, 0, outputs)
            victim = members[len(members) // 2]
            os.makedirs(arguments.work, exist_ok=True)
            netlist_path = os.path.join(arguments.work, "broken.v")
            print(f"Self-test: tying SCE of {victim} low in a copy", flush=True)
            break_chain(arguments.netlist, netlist_path, victim)
            lines.insert(1, f"Self-test: SCE of {victim} (chain 0) tied low")
        failures, _ = check(netlist_path, arguments.work, lines)
    except NetlistError as error:
        failures = 1
        lines.append(f"FAIL  could not run: {error}")
    lines.append("")
    lines.append(f"RESULT {'PASS' if failures == 0 else 'FAIL'}")

    if arguments.self_test:
        caught = failures > 0 and any(re.match(r"0 .* FAIL$", line) for line in lines)
        lines.append(f"SELF-TEST {'PASS: the broken chain failed' if caught else 'FAIL: the broken chain was not caught'}")
    os.makedirs(os.path.dirname(arguments.report), exist_ok=True)
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if arguments.self_test:
        return 0 if caught else 1
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

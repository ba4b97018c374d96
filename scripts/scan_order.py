# Scan chain order

import os
import re
import sys

import odb

CHAIN_COUNT = 8


def stop(reason):
    print(f"scan_order: FAIL  {reason}", flush=True)
    sys.exit(1)


def successors(net):
    # Follow the net through buffers, hold delays and the output gate to the next scan input or port
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            through = re.match(r"sg13g2_(buf|dlygate)", master) or (
                inst.getName().startswith("scan_out_gate_") and pin == "A")
            if master.startswith("sg13g2_sdf") and pin == "SCD":
                found.append(("flop", inst))
            elif through:
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        pending.append(output.getNet())
        for bterm in current.getBTerms():
            if bterm.getName().startswith("scan_out"):
                found.append(("port", bterm))
    return found


def centre(box, dbu):
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


database = os.environ.get("SCAN_ODB", "")
list_file = os.environ.get("SCAN_LIST", "")
if not list_file:
    stop("SCAN_LIST names no output file")
if not os.path.isfile(database):
    stop(f"database '{database}' is missing")

# Read the database
print(f"scan_order: reading {database}", flush=True)
db = odb.read_db(odb.dbDatabase.create(), database)
if db is None or db.getChip() is None or db.getChip().getBlock() is None:
    stop(f"{database} holds no block")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# Find the chains by their input ports
chains = sorted(int(match.group(1)) for match in
                (re.fullmatch(r"scan_in\[(\d+)\]", bterm.getName()) for bterm in block.getBTerms()) if match)
if len(chains) < CHAIN_COUNT:
    stop(f"{len(chains)} scan_in ports, {CHAIN_COUNT} chains expected")

# Walk each chain from scan_in to scan_out
lines = []
owner = {}
total = 0
for chain in chains:
    start = block.findBTerm(f"scan_in[{chain}]")
    points = [(*centre(start.getBBox(), dbu), start.getName())]
    net = start.getNet()
    end = None
    while net is not None:
        found = successors(net)
        if len(found) != 1:
            stop(f"chain {chain} after {len(points) - 1} flops: {len(found)} scan successors on net {net.getName()}")
        kind, item = found[0]
        if kind == "port":
            end = item
            break
        name = item.getName()
        if name in owner:
            stop(f"chain {chain}: flop {name} met twice, first on chain {owner[name]}")
        owner[name] = chain
        points.append((*centre(item.getBBox(), dbu), name))
        net = item.findITerm("Q").getNet()
    if end is None or end.getName() != f"scan_out[{chain}]":
        reached = end.getName() if end else "an open Q pin"
        stop(f"chain {chain} from scan_in[{chain}] reaches {reached}, not scan_out[{chain}]")
    points.append((*centre(end.getBBox(), dbu), end.getName()))

    # Measure the chain in Manhattan steps
    length = sum(abs(x - last_x) + abs(y - last_y) for (last_x, last_y, _), (x, y, _) in zip(points, points[1:]))
    flops = len(points) - 2
    total += flops
    print(f"scan_order: chain {chain}: {flops} flops, {length:.0f} um", flush=True)
    lines += [f"{chain} {index} {x:.2f} {y:.2f} {name}" for index, (x, y, name) in enumerate(points)]

# Write the list
folder = os.path.dirname(list_file)
if folder:
    os.makedirs(folder, exist_ok=True)
with open(list_file, "w") as output:
    output.write("\n".join(lines) + "\n")
print(f"scan_order: {len(chains)} chains, {total} flops, wrote {list_file}", flush=True)

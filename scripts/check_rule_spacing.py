# Rule spacing of the clock nets

import math
import os
import sys
import time
from collections import Counter, defaultdict

import odb

BIN_UM = 5.0

# The detailed router tapers a rule net to the default rule within three tracks of its pin
# access points, 1.3 to 1.5 um on Metal1 and Metal2, so 2 um takes in the whole pin access.
PIN_NEAR_UM = 2.0
TOLERANCE_UM = 0.05
KINDS = {
    "wire": "other net's wire",
    "via": "other net's via",
    "power": "power rail or stripe",
    "pin": "cell pin",
    "obstruction": "cell obstruction",
}

build = os.environ.get("BUILD_DIR", "build/bluefish_rsd")
reports = os.environ.get("REPORT_DIR", os.path.join(build, "reports"))
self_test = os.environ.get("SELF_TEST", "0") not in ("", "0")
database = os.environ.get("CHECK_ODB", os.path.join(build, "6_final.odb"))
exceptions_file = os.environ.get("CHECK_EXCEPTIONS", "")
report_file = os.environ.get("CHECK_REPORT") or os.path.join(
    reports, "check_rule_spacing" + ("_self_test" if self_test else "") + ".txt")
results = []
failures = 0
started = time.time()


def note(text=""):
    print(text, flush=True)
    results.append(text)


def progress(text):
    print(f"[{time.time() - started:6.1f} s] {text}", flush=True)


def result(passed, text):
    global failures
    note(("PASS" if passed else "FAIL") + "  " + text)
    if not passed:
        failures += 1


def write_report(pending=None):
    folder = os.path.dirname(report_file)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(report_file, "w") as output:
        output.write("\n".join(results + ([pending, "", "RESULT FAIL"] if pending else [])) + "\n")


def stop(reason):
    note(f"FAIL  could not run: {reason}")
    note()
    note("RESULT FAIL")
    write_report()
    sys.exit(1)


def finish():
    note()
    note("RESULT " + ("FAIL" if failures else "PASS"))
    if self_test:
        note("SELF-TEST " + ("PASS: the broken input failed the check" if failures
                             else "FAIL: the broken input passed"))
        write_report()
        sys.exit(0 if failures else 1)
    write_report()
    sys.exit(1 if failures else 0)


def gap(a, b):
    """Edge-to-edge distance of two boxes and the middle of the gap between them"""
    dx = max(0, b[0] - a[2], a[0] - b[2])
    dy = max(0, b[1] - a[3], a[1] - b[3])
    if dx:
        x = (min(a[2], b[2]) + max(a[0], b[0])) / 2
    else:
        x = (max(a[0], b[0]) + min(a[2], b[2])) / 2
    if dy:
        y = (min(a[3], b[3]) + max(a[1], b[1])) / 2
    else:
        y = (max(a[1], b[1]) + min(a[3], b[3])) / 2
    return math.hypot(dx, dy), x, y


def box_distance(x, y, box):
    return math.hypot(max(0, box[0] - x, x - box[2]), max(0, box[1] - y, y - box[3]))


def via_boxes(via, x, y):
    for box in via.getBoxes():
        yield box.getTechLayer(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)


def wire_shapes(wire):
    """Layer, box, whether it belongs to a via and whether its path is tapered, for every shape of a wire"""
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        tapered = path.rule is None
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                for layer, box in via_boxes(via, x, y):
                    yield layer, box, True, tapered
            else:
                yield shape.getTechLayer(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), False, tapered


def special_shapes(net):
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                via = sbox.getTechVia() or sbox.getBlockVia()
                x, y = sbox.getViaXY()
                for layer, box in via_boxes(via, x, y):
                    yield layer, box, True
            else:
                yield sbox.getTechLayer(), (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()), False


def placed(transform, box):
    low = odb.Point(box[0], box[1])
    high = odb.Point(box[2], box[3])
    transform.apply(low)
    transform.apply(high)
    return (min(low.x(), high.x()), min(low.y(), high.y()), max(low.x(), high.x()), max(low.y(), high.y()))


def master_boxes(box, name, kind, sig_type):
    if box.isVia():
        via = box.getTechVia() or box.getBlockVia()
        x, y = box.getViaXY()
        for layer, shape in via_boxes(via, x, y):
            yield layer, shape, name, kind, sig_type
    else:
        yield box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), name, kind, sig_type


def master_shapes(master):
    """Pin and obstruction boxes of a master in its own coordinates"""
    shapes = []
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                shapes += master_boxes(box, mterm.getName(), "pin", mterm.getSigType())
    for box in master.getObstructions():
        shapes += master_boxes(box, "OBS", "obstruction", "")
    return [shape for shape in shapes if shape[0] is not None]


def parse_exceptions(path, layer_names):
    """Exact lines and pattern lines of the exceptions file"""
    exact = []
    patterns = []
    errors = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if fields[0] == "pattern":
                if len(fields) < 5:
                    errors.append(f"line {number}: a pattern needs kind, layer, distance and reason")
                    continue
                kind, layer, distance = fields[1:4]
                try:
                    distance = float(distance)
                except ValueError:
                    errors.append(f"line {number}: distance '{distance}' is not a number")
                    continue
                if kind != "*" and kind not in KINDS:
                    errors.append(f"line {number}: unknown kind '{kind}'")
                elif layer != "*" and layer not in layer_names:
                    errors.append(f"line {number}: unknown layer '{layer}'")
                elif distance <= 0:
                    errors.append(f"line {number}: distance must be above 0 um")
                else:
                    patterns.append({"line": number, "kind": kind, "layer": layer, "distance": distance,
                                     "reason": " ".join(fields[4:]), "used": 0})
                continue
            if len(fields) < 6:
                errors.append(f"line {number}: an exception needs rule net, object, layer, x, y and reason")
                continue
            try:
                x, y = float(fields[3]), float(fields[4])
            except ValueError:
                errors.append(f"line {number}: x '{fields[3]}' or y '{fields[4]}' is not a number")
                continue
            if fields[2] not in layer_names:
                errors.append(f"line {number}: unknown layer '{fields[2]}'")
                continue
            exact.append({"line": number, "net": fields[0], "object": fields[1], "layer": fields[2], "x": x, "y": y,
                          "reason": " ".join(fields[5:]), "used": 0})
    return exact, patterns, errors


def listed(neighbour, exact, patterns):
    for entry in exact:
        if (entry["net"] == neighbour["net"] and entry["object"] == neighbour["object"]
                and entry["layer"] == neighbour["layer"] and abs(entry["x"] - neighbour["x"]) <= TOLERANCE_UM
                and abs(entry["y"] - neighbour["y"]) <= TOLERANCE_UM):
            entry["used"] += 1
            return f"line {entry['line']}"
    for entry in patterns:
        if (entry["kind"] in ("*", neighbour["kind"]) and entry["layer"] in ("*", neighbour["layer"])
                and neighbour["pin"] <= entry["distance"]):
            entry["used"] += 1
            return f"pattern line {entry['line']}"
    return None


def plant_neighbour(block, rule_nets, spacing_of):
    """Route a short wire of a new net beside a rule net's longest wire at the layer's minimum spacing"""
    longest = None
    for net in rule_nets:
        if net.getWire() is None:
            continue
        for layer, box, via, tapered in wire_shapes(net.getWire()):
            if (via or tapered or layer.getType() != "ROUTING"
                    or spacing_of[net.getName()].get(layer.getName(), 0) <= layer.getSpacing()):
                continue
            length = max(box[2] - box[0], box[3] - box[1])
            if longest is None or length > longest[0]:
                longest = (length, net, layer, box)
    if longest is None:
        stop("self-test: no rule wire to put a neighbour beside")
    length, net, layer, box = longest
    width = layer.getWidth()
    offset = min(box[2] - box[0], box[3] - box[1]) // 2 + layer.getSpacing() + width // 2
    half = min(1000, length // 4)
    if box[2] - box[0] >= box[3] - box[1]:
        middle = (box[0] + box[2]) // 2
        centre = (box[1] + box[3]) // 2 + offset
        points = [(middle - half, centre), (middle + half, centre)]
    else:
        middle = (box[1] + box[3]) // 2
        centre = (box[0] + box[2]) // 2 + offset
        points = [(centre, middle - half), (centre, middle + half)]
    victim = odb.dbNet_create(block, "self_test_neighbour")
    wire = odb.dbWire_create(victim)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(layer, "ROUTED")
    for x, y in points:
        encoder.addPoint(x, y)
    encoder.end()
    note(f"Self-test: net self_test_neighbour routed on {layer.getName()} {layer.getSpacing()} nm beside "
         f"{net.getName()}, from ({points[0][0] / 1000:.3f}, {points[0][1] / 1000:.3f}) "
         f"to ({points[1][0] / 1000:.3f}, {points[1][1] / 1000:.3f}) um")
    return net.getName(), layer.getName(), layer.getSpacing()


def main():
    note(f"Rule spacing of the non-default rule nets in {database}")
    note("Spacing is measured edge to edge, and corner to corner as the Euclidean distance, as a DRC spacing rule does")
    if not os.path.isfile(database) or not os.access(database, os.R_OK):
        stop(f"{database} is missing or unreadable")
    if exceptions_file and (not os.path.isfile(exceptions_file) or not os.access(exceptions_file, os.R_OK)):
        stop(f"exceptions file {exceptions_file} is missing or unreadable")

    # Read the database
    # A database that odb cannot read ends the process, so a failing report is written first.
    progress(f"Reading {database}")
    write_report(f"FAIL  could not run: reading {database} did not finish")
    db = odb.dbDatabase.create()
    try:
        db = odb.read_db(db, database)
    except Exception as error:
        stop(f"{database} cannot be read: {error}")
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        stop(f"{database} holds no block")
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    layer_names = {layer.getName() for layer in tech.getLayers()}

    exact, patterns = [], []
    if exceptions_file:
        try:
            exact, patterns, errors = parse_exceptions(exceptions_file, layer_names)
        except (OSError, UnicodeDecodeError) as error:
            stop(f"exceptions file {exceptions_file} cannot be read: {error}")
        if errors:
            for error in errors:
                note(f"      {exceptions_file} {error}")
            stop(f"{len(errors)} lines of {exceptions_file} cannot be parsed")
        note(f"Exceptions: {len(exact)} listed neighbours and {len(patterns)} patterns from {exceptions_file}")
    else:
        note("Exceptions: none given, so every close neighbour fails")

    # Find the rule nets and the spacing of each rule
    rule_nets = [net for net in block.getNets() if net.getNonDefaultRule() is not None]
    if not rule_nets:
        stop("no net carries a non-default rule")
    rules = {}
    for net in rule_nets:
        rule = net.getNonDefaultRule()
        if rule.getName() not in rules:
            rules[rule.getName()] = {}
            for layer in tech.getLayers():
                layer_rule = rule.getLayerRule(layer)
                if layer_rule is not None:
                    rules[rule.getName()][layer.getName()] = (layer_rule.getWidth(), layer_rule.getSpacing())
    unrouted = [net.getName() for net in rule_nets if net.getWire() is None]
    rule_counts = Counter(net.getNonDefaultRule().getName() for net in rule_nets)
    names = ", ".join(f"{name} on {count}" for name, count in rule_counts.items())
    note(f"Rule nets: {len(rule_nets)} ({names})")
    note()
    note("Rule          layer       width   spacing   layer minimum")
    for name, layers in rules.items():
        for layer in tech.getLayers():
            if layer.getName() in layers:
                width, space = layers[layer.getName()]
                measured = "" if space > 0 else "  (no spacing in the rule, not measured)"
                note(f"{name:13s} {layer.getName():10s} {width:5d} nm  {space:5d} nm   "
                     f"{layer.getSpacing():5d} nm{measured}")
    cut_rules = [layer.getName() for layer in tech.getLayers() if layer.getType() == "CUT"
                 and any(layers.get(layer.getName(), (0, 0))[1] > 0 for layers in rules.values())]
    if not cut_rules:
        note("The rules give no cut layer a spacing, so routing layers only are measured")

    # Plant a neighbour for the self-test
    spacing_of = {}
    for net in rule_nets:
        layers = rules[net.getNonDefaultRule().getName()]
        spacing_of[net.getName()] = {name: space for name, (width, space) in layers.items() if space > 0}
    planted = None
    if self_test:
        planted = plant_neighbour(block, rule_nets, spacing_of)

    # Collect the rule nets' shapes in a grid
    progress(f"Collecting the wires of {len(rule_nets)} rule nets")
    bin_size = int(BIN_UM * dbu)
    grid = defaultdict(list)
    rule_shapes = []
    reach = {}
    rule_index = {net.getName(): index for index, net in enumerate(rule_nets)}
    for index, net in enumerate(rule_nets):
        if net.getWire() is None:
            continue
        for layer, box, via, tapered in wire_shapes(net.getWire()):
            space = spacing_of[net.getName()].get(layer.getName(), 0)
            if space <= 0:
                continue
            number = layer.getNumber()
            reach[number] = max(reach.get(number, 0), space)
            rule_shapes.append((box, index, space, (via, tapered)))
            shape = len(rule_shapes) - 1
            for column in range(box[0] // bin_size, box[2] // bin_size + 1):
                for row in range(box[1] // bin_size, box[3] // bin_size + 1):
                    grid[(number, column, row)].append(shape)
    occupied = {(column, row) for number, column, row in grid}
    widest = max(reach.values(), default=0)
    progress(f"{len(rule_shapes)} rule shapes in {len(grid)} bins of {BIN_UM:g} um on {len(reach)} layers")
    if not rule_shapes:
        stop("the rule nets have no routed shapes on a layer with rule spacing")

    # Take the own pin terminals of each rule net
    terminals = defaultdict(list)
    for index, net in enumerate(rule_nets):
        for iterm in net.getITerms():
            transform = iterm.getInst().getTransform()
            for mpin in iterm.getMTerm().getMPins():
                for box in mpin.getGeometry():
                    terminals[index].append(placed(transform, (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    terminals[index].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    # Measure every other object on the rule layers
    close = {}
    objects = []

    def measure(layer, box, kind, name, owner):
        number = layer.getNumber()
        space = reach.get(number)
        if space is None:
            return
        object_id = None
        seen = set()
        for column in range((box[0] - space) // bin_size, (box[2] + space) // bin_size + 1):
            for row in range((box[1] - space) // bin_size, (box[3] + space) // bin_size + 1):
                for shape in grid.get((number, column, row), ()):
                    if shape in seen:
                        continue
                    seen.add(shape)
                    rule_box, index, rule_space, rule_via = rule_shapes[shape]
                    if index == owner:
                        continue
                    if kind in ("wire", "via") and owner is not None and owner < index:
                        continue
                    distance, x, y = gap(rule_box, box)
                    if distance >= rule_space:
                        continue
                    if object_id is None:
                        objects.append((layer.getName(), kind, name))
                        object_id = len(objects) - 1
                    key = (index, object_id)
                    if key not in close or distance < close[key][0]:
                        close[key] = (distance, x, y, rule_via, rule_box, box)

    def near_rule(box):
        for column in range((box[0] - widest) // bin_size, (box[2] + widest) // bin_size + 1):
            for row in range((box[1] - widest) // bin_size, (box[3] + widest) // bin_size + 1):
                if (column, row) in occupied:
                    return True
        return False

    nets = list(block.getNets())
    progress(f"Measuring the wires of {len(nets)} nets")
    special_boxes = defaultdict(list)
    counted = Counter()
    for count, net in enumerate(nets, 1):
        owner = rule_index.get(net.getName())
        power = net.isSpecial() or net.getSigType() in ("POWER", "GROUND")
        wire = net.getWire()
        if wire is not None:
            counted["wires"] += 1
            for layer, box, via, tapered in wire_shapes(wire):
                counted["wire shapes"] += 1
                measure(layer, box, "power" if power else ("via" if via else "wire"), net.getName(), owner)
        for layer, box, via in special_shapes(net):
            counted["special shapes"] += 1
            if layer.getNumber() in reach and near_rule(box):
                special_boxes[(net.getName(), layer.getNumber())].append(box)
                measure(layer, box, "power", net.getName(), owner)
        if count % 10000 == 0:
            progress(f"  {count} nets measured")
    progress(f"{counted['wires']} routed nets with {counted['wire shapes']} shapes, "
             f"{counted['special shapes']} special net shapes")

    # Measure the pins and obstructions of the cells near the rule nets
    insts = list(block.getInsts())
    progress(f"Measuring the pins and obstructions of {len(insts)} instances")
    masters = {}
    near_insts = 0
    for count, inst in enumerate(insts, 1):
        bounds = inst.getBBox()
        if not near_rule((bounds.xMin(), bounds.yMin(), bounds.xMax(), bounds.yMax())):
            continue
        near_insts += 1
        master = inst.getMaster()
        if master.getName() not in masters:
            masters[master.getName()] = [shape for shape in master_shapes(master) if shape[0].getNumber() in reach]
        transform = inst.getTransform()
        for layer, box, pin, kind, sig_type in masters[master.getName()]:
            box = placed(transform, box)
            if not near_rule(box):
                continue
            owner = None
            if kind == "pin":
                iterm = inst.findITerm(pin)
                net = iterm.getNet() if iterm is not None else None
                if net is not None:
                    owner = rule_index.get(net.getName())

                    # Skip the parts of a power pin that a rail covers
                    # The rail is measured itself, as a power rail.
                    if sig_type in ("POWER", "GROUND") and any(
                            rail[0] <= box[0] and rail[1] <= box[1] and rail[2] >= box[2] and rail[3] >= box[3]
                            for rail in special_boxes.get((net.getName(), layer.getNumber()), ())):
                        continue
            measure(layer, box, kind, f"{inst.getName()}/{pin}", owner)
        if count % 20000 == 0:
            progress(f"  {count} instances looked at")
    for bterm in block.getBTerms():
        owner = rule_index.get(bterm.getNet().getName()) if bterm.getNet() is not None else None
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() is not None:
                    measure(box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), "pin",
                            f"PIN/{bterm.getName()}", owner)
    progress(f"{near_insts} instances near the rule nets measured, {len(close)} close neighbours found")

    # Join the touching shapes of one object into one neighbour
    # A routed net is stored as overlapping segments and via pads, and a cell obstruction as
    # several boxes, so each connected piece near a rule net counts once, at its closest shape.
    groups = defaultdict(list)
    for (index, object_id), record in close.items():
        layer, kind, name = objects[object_id]
        groups[(index, layer, name, "net" if kind in ("wire", "via") else kind)].append((record, kind))
    neighbours = []
    for (index, layer, name, group_kind), members in groups.items():
        parent = list(range(len(members)))

        def root(item):
            while parent[item] != item:
                parent[item] = parent[parent[item]]
                item = parent[item]
            return item

        for first in range(len(members)):
            for second in range(first + 1, len(members)):
                if gap(members[first][0][5], members[second][0][5])[0] == 0:
                    parent[root(first)] = root(second)
        pieces = defaultdict(list)
        for item in range(len(members)):
            pieces[root(item)].append(members[item])
        for piece in pieces.values():
            (distance, x, y, rule_via, rule_box, box), kind = min(piece, key=lambda member: member[0][:3])
            if group_kind == "net":
                kind = "via" if all(member[1] == "via" for member in piece) else "wire"
            pin = min((box_distance(x, y, terminal) for terminal in terminals[index]), default=math.inf) / dbu
            neighbours.append({"net": rule_nets[index].getName(), "object": name, "layer": layer, "x": x / dbu,
                               "y": y / dbu, "spacing": distance, "kind": kind, "pin": pin,
                               "side": ("via" if rule_via[0] else "wire") + ("/taper" if rule_via[1] else "/rule"),
                               "rule_width": min(rule_box[2] - rule_box[0], rule_box[3] - rule_box[1])})
    neighbours.sort(key=lambda entry: (entry["net"], entry["layer"], entry["x"], entry["y"], entry["object"]))
    for entry in neighbours:
        entry["listed"] = listed(entry, exact, patterns)

    note()
    note(f"Rule nets measured: {len(rule_nets)}, {len(unrouted)} of them without routing")
    for name in unrouted[:10]:
        note(f"      unrouted: {name}")
    note("Close neighbour: a connected piece of another net or object on one layer closer than the rule spacing "
         "to a rule net's wire or via")
    note(f"Near a pin: within {PIN_NEAR_UM:g} um of a pin of the rule net's own driver or sinks")
    note()
    found_layers = {entry["layer"] for entry in neighbours}
    layers_used = [layer.getName() for layer in tech.getLayers() if layer.getName() in found_layers]
    header = "kind                  " + "".join(f"{name:>9s}" for name in layers_used) + "    total   near a pin"
    note("Close neighbours by kind and layer")
    note(header)
    for kind, text in KINDS.items():
        row = [entry for entry in neighbours if entry["kind"] == kind]
        cells = "".join(f"{sum(1 for entry in row if entry['layer'] == name):9d}" for name in layers_used)
        note(f"{text:22s}{cells}{len(row):9d}{sum(1 for entry in row if entry['pin'] <= PIN_NEAR_UM):13d}")
    cells = "".join(f"{sum(1 for entry in neighbours if entry['layer'] == name):9d}" for name in layers_used)
    note(f"{'all':22s}{cells}{len(neighbours):9d}{sum(1 for entry in neighbours if entry['pin'] <= PIN_NEAR_UM):13d}")
    if neighbours:
        spacings = Counter(int(entry["spacing"]) for entry in neighbours)
        note("Measured spacings (nm: count): "
             + ", ".join(f"{value}: {number}" for value, number in sorted(spacings.items())))
        sides = Counter((entry["layer"], entry["side"], entry["rule_width"]) for entry in neighbours)
        note("Rule net shape at the gap (taper: a segment without the rule, "
             "which the router spaces by the default rule)")
        for (layer, side, width), number in sorted(sides.items()):
            note(f"{layer:10s} {side:10s} {width:4d} nm wide {number:6d}")

    note()
    note("Close neighbours: rule net, other net or object, layer, x um, y um, spacing nm, kind, "
         "distance to the rule net's nearest own pin um, rule net shape at the gap, verdict")
    for entry in neighbours:
        verdict = f"listed ({entry['listed']})" if entry["listed"] else "UNLISTED"
        note(f"  {entry['net']} {entry['object']} {entry['layer']} {entry['x']:.3f} {entry['y']:.3f} "
             f"{entry['spacing']:.0f} {entry['kind']} {entry['pin']:.2f} {entry['side']} {verdict}")

    # Judge the neighbours against the exceptions
    note()
    unlisted = [entry for entry in neighbours if not entry["listed"]]
    for entry in exact + patterns:
        if not entry["used"]:
            note(f"Note: exception line {entry['line']} matches no close neighbour")
    for entry in patterns:
        note(f"Pattern line {entry['line']} ({entry['kind']} on {entry['layer']} within {entry['distance']:g} um "
             f"of an own pin, {entry['reason']}): {entry['used']} neighbours")
    if planted is not None:
        net, layer, space = planted
        found = [entry for entry in neighbours if entry["object"] == "self_test_neighbour"]
        if not any(entry["net"] == net and entry["layer"] == layer and round(entry["spacing"]) == space
                   for entry in found):
            stop(f"self-test: the planted wire beside {net} on {layer} was not found")
        note(f"Self-test: the planted wire was found {space} nm from {net} on {layer}")
    result(len(rule_nets) > 0, f"{len(rule_nets)} rule nets found")
    result(not unrouted, f"{len(unrouted)} rule nets without routing")
    result(not unlisted, f"{len(unlisted)} of {len(neighbours)} close neighbours not listed as exceptions")
    note(f"Run time: {time.time() - started:.0f} s")
    finish()


main()

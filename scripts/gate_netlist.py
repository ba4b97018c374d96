# Gate netlist reading and simulation

import os
import re
import subprocess

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_MODELS = [
    f"{KIT}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    f"{KIT}/sg13g2_stdcell/verilog/sg13g2_udp.v",
]
SRAM_MODELS = f"{KIT}/sg13g2_sram/verilog"
SRAM_CORE = f"{SRAM_MODELS}/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
CLOCK_TO_Q = 0.1


class NetlistError(Exception):
    pass


def cell_pins():
    """Pin directions of every kit cell, from its Verilog model"""
    pins = {}
    module = None
    with open(CELL_MODELS[0]) as models:
        for line in models:
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                module = match.group(1)
                pins[module] = {}
                continue
            match = re.match(r"\s*(input|output)\s+([^;\[]+);", line)
            if match and module:
                for name in match.group(2).split(","):
                    pins[module][name.strip()] = match.group(1)
            if re.match(r"\s*endmodule", line):
                module = None
    if not pins:
        raise NetlistError(f"no cell found in {CELL_MODELS[0]}")
    return pins


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


class Netlist:
    """A flat structural netlist as written by Yosys or OpenROAD"""

    def __init__(self, path):
        self.path = path
        self.pins = cell_pins()
        self.module = None
        self.ports = {}
        self.instances = {}
        self.loads = {}
        self.drivers = {}
        self.aliases = {}
        self.read()

    def read(self):
        with open(self.path) as netlist:
            text = netlist.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for statement in text.split(";"):
            statement = statement.strip()
            if statement.startswith("endmodule"):
                statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
            keyword = statement.split()[0]
            if keyword == "module":
                if self.module:
                    raise NetlistError(f"{self.path}: more than one module ({self.module}, ...)")
                self.module = statement.split()[1].split("(")[0]
            elif keyword in ("input", "output", "inout"):
                self.read_ports(keyword, statement)
            elif keyword in ("wire", "supply0", "supply1"):
                continue
            elif keyword == "assign":
                self.read_assign(statement)
            else:
                self.read_instance(statement)
        if not self.module or not self.instances:
            raise NetlistError(f"{self.path}: no module or no instances")

        # resolve assigned names to the nets they stand for
        if self.aliases:
            self.loads = self.merge(self.loads)
            self.drivers = {self.resolve(net): driver for net, driver in self.drivers.items()}

    def read_ports(self, direction, statement):
        match = re.match(r"\w+\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
        if not match:
            raise NetlistError(f"unparsed port declaration: {statement[:80]}")
        high, low, names = match.groups()
        for name in names.split(","):
            name = net_name(name)
            if high is None:
                self.ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    self.ports[f"{name}[{bit}]"] = direction

    def read_assign(self, statement):
        match = re.match(r"assign\s+(\\\S+|[\w$]+(?:\[\d+\])?)\s*=\s*(\\\S+|[\w$]+(?:\[\d+\])?|1'b[01])\s*$", statement)
        if not match:
            raise NetlistError(f"unparsed assign: {statement[:80]}")
        self.aliases[net_name(match.group(1))] = net_name(match.group(2))

    def read_instance(self, statement):
        match = re.match(r"(\\\S+|[\w$]+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise NetlistError(f"unparsed statement: {statement[:80]}")
        cell, name, body = match.group(1), net_name(match.group(2)), match.group(3)
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            connections[pin] = net_name(net) if not net.strip().startswith("{") else None
        if cell.startswith("RM_IHPSG13"):
            directions = {}
        elif cell in self.pins:
            directions = self.pins[cell]
        else:
            raise NetlistError(f"{name}: cell {cell} is not in the kit's models")
        self.instances[name] = (cell, connections)
        for pin, net in connections.items():
            if not net:
                continue
            if directions.get(pin) == "output":
                self.drivers[net] = (name, pin)
            elif directions.get(pin) == "input":
                self.loads.setdefault(net, []).append((name, pin))

    def merge(self, loads):
        merged = {}
        for net, pins in loads.items():
            merged.setdefault(self.resolve(net), []).extend(pins)
        return merged

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def cells(self):
        return {cell for cell, _ in self.instances.values()}


def is_buffer(cell):
    return re.match(r"sg13g2_(buf|dlygate)", cell) is not None


def is_inverter(cell):
    return re.match(r"sg13g2_inv_", cell) is not None


def run(command, log, timeout):
    """Run a tool with a time-out, its output into a log; return the output"""
    print("  " + " ".join(command[:6]) + (" ..." if len(command) > 6 else ""), flush=True)
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except FileNotFoundError:
        raise NetlistError(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise NetlistError(f"{command[0]} ran past {timeout} s")
    with open(log, "w") as output:
        output.write(result.stdout)
    if result.returncode != 0:
        raise NetlistError(f"{command[0]} failed with exit code {result.returncode}, see {log}")
    return result.stdout


def delayed_cell_models(work):
    """A run-time copy of the cell models with a clock-to-Q delay on every flop and latch output"""
    # At zero delay a flop behind a deeper clock branch samples the new value of its
    # predecessor in the same time step, so shifted data arrives a cycle early.
    with open(CELL_MODELS[0]) as models:
        text = models.read()
    text, count = re.subn(r"^(\s*)buf \((Q|Q_N), ", rf"\1buf #{CLOCK_TO_Q} (\2, ", text, flags=re.MULTILINE)
    if count == 0:
        raise NetlistError(f"no flop output found in {CELL_MODELS[0]}")
    path = os.path.join(work, "sg13g2_stdcell_delayed.v")
    with open(path, "w") as models:
        models.write(text)
    print(f"  cell models with a {CLOCK_TO_Q} ns clock-to-Q delay on {count} outputs", flush=True)
    return path


def simulate(netlist, testbench, top, work, plusargs, timeout=900):
    """Compile a gate netlist with the kit's models in Icarus and run it"""
    os.makedirs(work, exist_ok=True)
    models = list(CELL_MODELS) + [SRAM_CORE]
    models += [f"{SRAM_MODELS}/{cell}.v" for cell in sorted(netlist.cells()) if cell.startswith("RM_IHPSG13")]
    for model in models:
        if not os.path.isfile(model):
            raise NetlistError(f"model {model} is missing")
    models[0] = delayed_cell_models(work)
    executable = os.path.join(work, f"{top}.vvp")
    # Compile without specify blocks, because Icarus refuses the kit's edge-sensitive ifnone paths.
    run(["iverilog", "-g2012", "-gno-specify", "-DFUNCTIONAL", "-s", top, "-o", executable, testbench, netlist.path]
        + models, os.path.join(work, "compile.log"), timeout)
    return run(["vvp", "-n", executable] + plusargs, os.path.join(work, "simulate.log"), timeout)

#!/usr/bin/env python3
# ============================================================================
# scan_chains.py
# Scan chain trace and shift report for netlists
# ============================================================================

import argparse
import gzip
import json
import re
import sys
from pathlib import Path


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------

SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(L|SL|R)$")
PLAIN_FLOP = re.compile(r"^(DFF|SDFL|DHL|DLL|ASYNC)")
BUFFER = re.compile(r"^(BUFx|HB\dxp|CKBUF)")
INVERTER = re.compile(r"^(INVx|INVxp|CKINVDCx)")
CLOCK_GATE = re.compile(r"^ICGx")

# Chain counts and clocks of each level, from the scan section of the
# specification. Top chain 4k + c joins chain c of the four tiles of cluster
# k, and chains 16 and 17 hold the top's own flip-flops.
LEVELS = {
    "tile": {"module": "ffe_tile", "chains": 4},
    "top":  {"module": "ffe_top",  "chains": 18},
}


def expected_clock(level, chain):
    if level == "top" and chain == 17:
        return "ctrl_clk"
    return "clk"


def tile_cluster(instance):
    match = re.fullmatch(r"u_tile_(\d+)", instance)
    if not match:
        raise NetlistError(f"cannot tell the cluster of tile instance {instance}")
    return 3 - int(match.group(1)) // 4


# ----------------------------------------------------------------------------
# Tokens
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    \s+
  | //[^\n]*
  | /\*.*?\*/
  | \(\*.*?\*\)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=\#])
  | (?P<other>.)
""", re.X | re.S)


def tokenize(text, path):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind is None:
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise NetlistError(f"{path}:{line}: unexpected character {match.group()!r}")
        tokens.append((kind, match.group(), match.start()))
    return tokens


def constant_bits(text):
    if "'" not in text:
        return ["'" + str((int(text) >> bit) & 1) for bit in range(31, -1, -1)]
    width, value = text.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    digits = value[1:].replace("_", "").lower()
    width = int(width) if width else 32
    if base == 10:
        bits = format(int(digits), "b")
    else:
        per_digit = {2: 1, 8: 3, 16: 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("x" if digit == "x" else "z") * per_digit
            else:
                bits += format(int(digit, base), f"0{per_digit}b")
    bits = bits[-width:].rjust(width, "0")
    return ["'" + bit for bit in bits]


# ----------------------------------------------------------------------------
# Structural netlist
# ----------------------------------------------------------------------------

class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, port):
        return bus_bits(port, self.ranges.get(port))


def bus_bits(name, bus_range):
    if bus_range is None:
        return [name]
    msb, lsb = bus_range
    step = -1 if msb >= lsb else 1
    separator = " " if name.startswith("\\") else ""
    return [f"{name}{separator}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text, path):
        self.path = path
        self.text = text
        self.tokens = tokenize(text, path)
        self.position = 0

    def error(self, message):
        offset = self.tokens[min(self.position, len(self.tokens) - 1)][2] if self.tokens else 0
        line = self.text.count("\n", 0, offset) + 1
        raise NetlistError(f"{self.path}:{line}: {message}")

    def at_end(self):
        return self.position >= len(self.tokens)

    def peek(self):
        if self.at_end():
            self.error("unexpected end of file")
        return self.tokens[self.position]

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            self.error(f"expected {value!r}, found {token[1]!r}")
        self.position += 1
        return token[1]

    def identifier(self):
        kind, value, _ = self.peek()
        if kind not in ("name", "escaped"):
            self.error(f"expected a name, found {value!r}")
        self.position += 1
        return value

    def number(self):
        kind, value, _ = self.peek()
        if kind != "number" or "'" in value:
            self.error(f"expected an integer, found {value!r}")
        self.position += 1
        return int(value)

    def modules(self):
        found = []
        while not self.at_end():
            if self.peek()[1] != "module":
                self.error(f"expected module, found {self.peek()[1]!r}")
            found.append(self.module())
        return found

    def module(self):
        self.take("module")
        module = Module(self.identifier(), self.path)
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                module.ports.append(self.identifier())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")

        while True:
            keyword = self.peek()[1]
            if keyword == "endmodule":
                self.take()
                return module
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif keyword == "assign":
                self.assign(module)
            elif self.peek()[0] in ("name", "escaped"):
                self.instance(module)
            else:
                self.error(f"unexpected {keyword!r} in module {module.name}")

    def declaration(self, module):
        keyword = self.take()
        if self.peek()[1] == "wire":
            self.take()
        bus_range = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            bus_range = (msb, lsb)
        while True:
            name = self.identifier()
            if bus_range is not None:
                module.ranges[name] = bus_range
            if keyword != "wire":
                module.direction[name] = keyword
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def expression(self, module):
        kind, value, _ = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] != ",":
                    break
                self.take(",")
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        name = self.identifier()
        if self.peek()[1] != "[":
            return bus_bits(name, module.ranges.get(name))
        self.take("[")
        msb = self.number()
        lsb = msb
        if self.peek()[1] == ":":
            self.take(":")
            lsb = self.number()
        self.take("]")
        return bus_bits(name, (msb, lsb))

    def assign(self, module):
        self.take("assign")
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            self.error(f"assign of {len(right)} bits to {len(left)}")
        module.assigns.extend(zip(left, right))

    def instance(self, module):
        cell = self.identifier()
        if self.peek()[1] == "#":
            self.error(f"parameters on instance of {cell}")
        name = self.identifier()
        connections = {}
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.error(f"positional connection on {name}")
            self.take(".")
            pin = self.identifier()
            if pin in connections:
                self.error(f"pin {pin} connected twice on {name}")
            self.take("(")
            connections[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, connections))


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        for module in Parser(text, path).modules():
            if module.name in modules:
                raise NetlistError(f"module {module.name} defined twice")
            modules[module.name] = module
    return modules


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

MODEL = re.compile(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", re.S)
PORT = re.compile(
    r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*"
    r"([A-Za-z_]\w*(?:\s*,\s*(?!input\b|output\b|inout\b)[A-Za-z_]\w*)*)")


def read_models(paths):
    models = {}
    for path in paths:
        for match in MODEL.finditer(Path(path).read_text()):
            ports = {}
            for port in PORT.finditer(match.group(2)):
                bus_range = (int(port.group(2)), int(port.group(3))) if port.group(2) else None
                for name in re.split(r"\s*,\s*", port.group(4).strip()):
                    ports[name] = (port.group(1), bus_range)
            models[match.group(1)] = ports
    return models


def read_liberty(paths):
    texts = []
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            texts.append(handle.read())
    return texts


def liberty_cell(liberty_texts, cell):
    pattern = re.compile(r"\bcell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)\s*\{")
    for text in liberty_texts:
        match = pattern.search(text)
        if not match:
            continue
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    return text[match.start():index]
    return None


ICG_MODEL = """\
module {cell} (GCLK, ENA, SE, CLK);
    output GCLK;
    input  ENA;
    input  SE;
    input  CLK;

    reg enable_latch;

    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable_latch <= ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latch;
endmodule
"""


# Cells that read_liberty leaves out get a model here. Clock gates are
# checked against their Liberty entry first, and a cell that the Liberty
# lacks must be a physical cell without connections.
def extra_models(modules, models, liberty_paths):
    used = {}
    for module in modules.values():
        for cell, name, connections in module.instances:
            if cell in modules or cell in models:
                continue
            used.setdefault(cell, []).append(any(connections.values()))

    liberty_texts = read_liberty(liberty_paths)
    text = ""
    added = {}
    for cell in sorted(used):
        entry = liberty_cell(liberty_texts, cell)
        if entry is not None:
            pins = set(re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", entry)) - {"IQ"}
            kind = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)", entry)
            if not kind or kind.group(1) != "latch_posedge_precontrol" or pins != {"CLK", "ENA", "SE", "GCLK"}:
                raise NetlistError(f"no model for cell {cell}")
            text += ICG_MODEL.format(cell=cell) + "\n"
            added[cell] = {"GCLK": ("output", None), "ENA": ("input", None),
                           "SE": ("input", None), "CLK": ("input", None)}
        elif not any(used[cell]):
            text += f"module {cell};\nendmodule\n\n"
            added[cell] = {}
        else:
            raise NetlistError(f"cell {cell} is in no model and no Liberty file")
    return text, added


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Design:
    def __init__(self, modules, models):
        self.modules = modules
        self.models = models
        self.drivers = {}
        self.chains = {}
        self.clocks = {}

    def pins(self, cell):
        if cell in self.modules:
            module = self.modules[cell]
            return {port: (module.direction[port], module.ranges.get(port)) for port in module.ports}
        if cell in self.models:
            return self.models[cell]
        raise NetlistError(f"no model for cell {cell}")

    # Each pin's bits, keyed by pin bit name, for one instance
    def pin_bits(self, cell, name, connections):
        pins = self.pins(cell)
        result = {}
        for pin, bits in connections.items():
            if pin not in pins:
                raise NetlistError(f"{cell} {name}: no pin {pin}")
            direction, bus_range = pins[pin]
            names = bus_bits(pin, bus_range)
            if bits and len(bits) != len(names):
                raise NetlistError(f"{cell} {name}: {len(bits)} bits on {len(names)}-bit pin {pin}")
            for pin_bit, net in zip(names, bits):
                result[pin_bit] = (direction, net)
        return result

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}

        def add(net, driver):
            if net.startswith("'"):
                raise NetlistError(f"{module.name}: constant driven by {driver}")
            if net in drivers:
                raise NetlistError(f"{module.name}: net {net} has more than one driver")
            drivers[net] = driver

        for port in module.ports:
            if port not in module.direction:
                raise NetlistError(f"{module.name}: port {port} has no direction")
            if module.direction[port] == "input":
                for bit in module.port_bits(port):
                    add(bit, ("port", bit))
        for left, right in module.assigns:
            add(left, ("assign", right))
        for index, (cell, name, connections) in enumerate(module.instances):
            for pin_bit, (direction, net) in self.pin_bits(cell, name, connections).items():
                if direction == "output":
                    add(net, ("cell", index, pin_bit))
                elif direction != "input":
                    raise NetlistError(f"{cell} {name}: pin {pin_bit} is {direction}")
        self.drivers[module.name] = drivers
        return drivers

    # The input port and polarity that clock a net, through buffers,
    # inverters and clock gates
    def clock_root(self, module, net):
        key = (module.name, net)
        if key in self.clocks:
            return self.clocks[key]
        drivers = self.driver_map(module)
        inversions = 0
        seen = set()
        root = None
        while root is None:
            if net in seen:
                root = "loop"
                break
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                root = "undriven"
            elif driver[0] == "port":
                root = re.sub(r"\[.*", "", net)
            elif driver[0] == "assign":
                net = driver[1]
                if net.startswith("'"):
                    root = "constant"
            else:
                cell, name, connections = module.instances[driver[1]]
                if BUFFER.match(cell):
                    net = connections.get("A", ["'z"])[0]
                elif INVERTER.match(cell):
                    inversions += 1
                    net = connections.get("A", ["'z"])[0]
                elif CLOCK_GATE.match(cell) and driver[2] == "GCLK":
                    net = connections.get("CLK", ["'z"])[0]
                else:
                    root = f"{cell} {name}"
                if net.startswith("'"):
                    root = f"{cell} {name} unconnected"
        if inversions % 2:
            root = "inverted " + root
        self.clocks[key] = root
        return root

    # Chains of one module, traced from each scan_out bit back to scan_in
    def trace(self, module_name):
        if module_name in self.chains:
            return self.chains[module_name]
        module = self.modules[module_name]
        drivers = self.driver_map(module)
        for port in ("scan_in", "scan_out"):
            if port not in module.direction:
                raise NetlistError(f"{module_name}: no port {port}")
        outputs = module.port_bits("scan_out")[::-1]
        inputs = module.port_bits("scan_in")[::-1]
        if len(inputs) != len(outputs):
            raise NetlistError(f"{module_name}: {len(inputs)} scan inputs and {len(outputs)} outputs")

        chains = []
        for chain, out_bit in enumerate(outputs):
            record = {"chain": chain, "flops": 0, "inversions": 0, "clocks": [],
                      "segments": [], "own_flops": [], "error": None}
            net = out_bit
            seen = set()
            try:
                while True:
                    if net in seen:
                        raise NetlistError(f"loop at net {net}")
                    seen.add(net)
                    driver = drivers.get(net)
                    if driver is None:
                        raise NetlistError(f"net {net} has no driver")
                    if driver[0] == "port":
                        if net != inputs[chain]:
                            raise NetlistError(f"starts at input {net}, not {inputs[chain]}")
                        break
                    if driver[0] == "assign":
                        net = driver[1]
                        if net.startswith("'"):
                            raise NetlistError(f"tied to constant {net[1:]}")
                        continue
                    cell, name, connections = module.instances[driver[1]]
                    pin = driver[2]
                    if SCAN_FLOP.match(cell) and pin == "QN":
                        record["flops"] += 1
                        record["inversions"] += 1
                        record["own_flops"].append(name)
                        record["clocks"].append(self.clock_root(module, connections["CLK"][0]))
                        net = self.single(connections, "SI", cell, name)
                    elif BUFFER.match(cell):
                        net = self.single(connections, "A", cell, name)
                    elif INVERTER.match(cell):
                        record["inversions"] += 1
                        net = self.single(connections, "A", cell, name)
                    elif cell in self.modules and pin.startswith("scan_out"):
                        bused = self.modules[cell].ranges.get("scan_out") is not None
                        index = int(pin[len("scan_out["):-1]) if bused else 0
                        inner = self.trace(cell)[index]
                        if inner["error"]:
                            raise NetlistError(f"{name} chain {index}: {inner['error']}")
                        record["flops"] += inner["flops"]
                        record["inversions"] += inner["inversions"]
                        record["segments"].insert(0, [name, cell, index, inner["flops"]])
                        pins = self.pin_bits(cell, name, connections)
                        for root in sorted(set(inner["clocks"])):
                            if root in pins and pins[root][0] == "input":
                                record["clocks"].append(self.clock_root(module, pins[root][1]))
                            else:
                                record["clocks"].append(f"{name}/{root}")
                        in_pin = f"scan_in[{index}]" if bused else "scan_in"
                        if in_pin not in pins:
                            raise NetlistError(f"{cell} {name}: {in_pin} unconnected")
                        net = pins[in_pin][1]
                    else:
                        raise NetlistError(f"{cell} {name} ({pin}) on the chain")
            except NetlistError as problem:
                record["error"] = str(problem)
            record["own_flops"].reverse()
            chains.append(record)
        self.chains[module_name] = chains
        return chains

    def single(self, connections, pin, cell, name):
        bits = connections.get(pin, [])
        if len(bits) != 1:
            raise NetlistError(f"{cell} {name}: pin {pin} unconnected")
        if bits[0].startswith("'"):
            raise NetlistError(f"{cell} {name}: {pin} tied to {bits[0][1:]}")
        return bits[0]


# ----------------------------------------------------------------------------
# Checks against the specification
# ----------------------------------------------------------------------------

# Every scan flop of a module on exactly one of its chains, and only the
# reset synchronizers left without scan
def coverage(module, chains):
    problems = []
    owner = {}
    for record in chains:
        for name in record["own_flops"]:
            owner.setdefault(name, []).append(record["chain"])
    scan_flops = [name for cell, name, _ in module.instances if SCAN_FLOP.match(cell)]
    unchained = [name for name in scan_flops if name not in owner]
    repeated = sorted(name for name, where in owner.items() if len(where) > 1)
    plain = [f"{cell} {name}" for cell, name, _ in module.instances if PLAIN_FLOP.match(cell)]

    if unchained:
        problems.append(f"{module.name}: {len(unchained)} scan flip-flops on no chain, first {unchained[0]}")
    if repeated:
        problems.append(f"{module.name}: {len(repeated)} scan flip-flops on two chains, first {repeated[0]}")
    for entry in plain:
        if "reset_sync" not in entry:
            problems.append(f"{module.name}: flip-flop without scan, {entry}")
    summary = {"scan_flops": len(scan_flops), "chained": len(owner), "plain": plain}
    return problems, summary


def check_chain(record, want):
    if record["error"]:
        return
    clocks = sorted(set(record["clocks"]))
    record["clock"] = clocks[0] if len(clocks) == 1 else "mixed"
    if record["flops"] == 0:
        record["error"] = "no flip-flop on the chain"
    elif clocks != [want]:
        record["error"] = f"clocked by {', '.join(clocks)}, {want} expected"


def check_top(design, module, chains):
    problems = []
    tiles = [name for cell, name, _ in module.instances if cell == "ffe_tile"]
    if len(tiles) != 16:
        problems.append(f"{len(tiles)} tile instances, 16 expected")

    used = {}
    for record in chains:
        for tile, _, index, _ in record["segments"]:
            used.setdefault((tile, index), []).append(record["chain"])
        if record["error"]:
            continue
        if record["chain"] >= 16:
            if record["segments"]:
                record["error"] = "passes through a tile"
            continue
        cluster, index = divmod(record["chain"], 4)
        names = [segment[0] for segment in record["segments"]]
        if record["own_flops"]:
            record["error"] = f"{len(record['own_flops'])} top flip-flops on a tile chain"
        elif len(names) != 4 or any(segment[2] != index for segment in record["segments"]):
            joined = " ".join(f"{segment[0]}.{segment[2]}" for segment in record["segments"])
            record["error"] = f"passes {joined or 'no tile'}, chain {index} of four tiles expected"
        elif any(tile_cluster(name) != cluster for name in names):
            record["error"] = f"tiles {' '.join(names)} are not all in cluster C{cluster}"

    for tile in tiles:
        for index in range(4):
            where = used.get((tile, index), [])
            if len(where) != 1:
                problems.append(f"{tile} chain {index} is on {len(where)} top chains")

    tile_module = design.modules["ffe_tile"]
    tile_chains = design.trace("ffe_tile")
    for record in tile_chains:
        check_chain(record, "clk")
        if record["error"]:
            problems.append(f"ffe_tile chain {record['chain']}: {record['error']}")
    problems.extend(coverage(tile_module, tile_chains)[0])
    return problems


def check_level(design, level):
    module = design.modules[LEVELS[level]["module"]]
    chains = design.trace(module.name)
    problems = []
    if len(chains) != LEVELS[level]["chains"]:
        problems.append(f"{len(chains)} chains, {LEVELS[level]['chains']} expected")
    for record in chains:
        check_chain(record, expected_clock(level, record["chain"]))
    if level == "top":
        problems.extend(check_top(design, module, chains))
    own_problems, summary = coverage(module, chains)
    problems.extend(own_problems)
    return chains, problems, summary


# ----------------------------------------------------------------------------
# Testbench inputs
# ----------------------------------------------------------------------------

def dut_instance(module, width):
    lines = [f"    {module.name} dut ("]
    connections = []
    for port in module.ports:
        direction = module.direction[port]
        bits = len(module.port_bits(port))
        if port in ("clk", "ctrl_clk", "scan_en"):
            value = port
        elif port in ("scan_in", "scan_out"):
            if bits > width:
                raise NetlistError(f"{port} has {bits} bits, the testbench {width}")
            value = f"{port}[{bits - 1}:0]"
        elif direction == "output":
            value = ""
        elif port in ("rst_n", "ctrl_rst_n"):
            value = f"{bits}'b" + "1" * bits
        elif direction == "input":
            value = f"{bits}'d0"
        else:
            raise NetlistError(f"port {port} is {direction}")
        connections.append(f"        .{port:<20} ({value})")
    lines.append(",\n".join(connections))
    lines.append("    );")
    return "\n".join(lines) + "\n"


def trace_command(arguments):
    level = arguments.level
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    result = {"level": level, "netlists": arguments.netlists, "chains": [], "problems": [], "fatal": None}

    try:
        modules = read_netlists(arguments.netlists)
        top = LEVELS[level]["module"]
        if top not in modules:
            raise NetlistError(f"no module {top} in {' '.join(arguments.netlists)}")
        for port in ["clk", "scan_en", "scan_in", "scan_out"] + (["ctrl_clk"] if level == "top" else []):
            if port not in modules[top].direction:
                raise NetlistError(f"{top} has no port {port}")

        models = read_models(arguments.models)
        extra, added = extra_models(modules, models, arguments.liberty)
        models.update(added)
        (out / "extra_cells.v").write_text(extra)

        design = Design(modules, models)
        chains, problems, summary = check_level(design, level)
        result["problems"] = problems
        result["summary"] = summary
        for record in chains:
            result["chains"].append({
                "chain": record["chain"],
                "clock": record.get("clock", "-"),
                "flops": record["flops"],
                "inversions": record["inversions"],
                "segments": record["segments"],
                "own_flops": len(record["own_flops"]),
                "error": record["error"],
            })

        # One word a chain: length times two plus the output polarity. A
        # chain that failed its trace is given length zero and not checked.
        table = []
        for record in result["chains"]:
            length = 0 if record["error"] else record["flops"]
            table.append(f"{length * 2 + record['inversions'] % 2:08x}")
        (out / "chains.hex").write_text("\n".join(table) + "\n")
        (out / "scan_shift_dut.vh").write_text(dut_instance(modules[top], arguments.width))
    except (NetlistError, OSError, KeyError, ValueError) as problem:
        result["fatal"] = str(problem)

    (out / "trace.json").write_text(json.dumps(result, indent=1))
    if result["fatal"]:
        print(f"trace: {result['fatal']}", file=sys.stderr)
        return 1
    lengths = [record["flops"] for record in result["chains"] if not record["error"]]
    print(f"chains {len(result['chains'])}")
    print(f"longest {max(lengths, default=0)}")
    return 0


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

SIM_CHAIN = re.compile(r"^CHAIN (\d+) length (\d+) checked (\d+) mismatches (\d+) unknown (\d+) first (-?\d+)$")
SIM_DONE = re.compile(r"^SCAN SHIFT DONE edges (\d+) pattern (\d+) seed (\d+)$")


def read_simulation(path):
    results = {}
    done = None
    problems = []
    if not path or not Path(path).exists():
        return results, done, ["no simulation log"]
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        chain = SIM_CHAIN.match(line)
        finish = SIM_DONE.match(line)
        if chain:
            results[int(chain.group(1))] = [int(value) for value in chain.groups()[1:]]
        elif finish:
            done = [int(value) for value in finish.groups()]
        elif re.search(r"error|warning|fatal", line, re.I):
            problems.append(f"simulator: {line}")
    if done is None:
        problems.append("simulation did not finish")
    return results, done, problems


def chain_result(record, results, done):
    chain = record["chain"]
    if record["error"]:
        return f"chain {chain}: {record['error']}"
    if chain not in results or done is None:
        return f"chain {chain}: no simulation result"
    length, checked, mismatches, unknown, first = results[chain]
    if length != record["flops"] or checked != done[1]:
        return f"chain {chain}: {checked} bits checked on {length} flip-flops"
    if mismatches or unknown:
        return (f"chain {chain}: {mismatches} mismatches and {unknown} unknown in {checked} bits, "
                f"first at edge {first}")
    return None


def report_command(arguments):
    trace = json.loads(Path(arguments.trace).read_text())
    notes = []
    lines = [f"Scan shift, {LEVELS[trace['level']]['module']}"]
    for path in trace["netlists"]:
        lines.append(f"netlist    {path}")

    if trace["fatal"]:
        notes.append(trace["fatal"])
        results, done = {}, None
    else:
        results, done, problems = read_simulation(arguments.sim)
        notes.extend(problems)
    if done:
        lines.append(f"shift      {done[0]} edges of 5.0 ns, pattern of {done[1]} bits, "
                     f"seed {done[2]}, {arguments.simulator}")
    lines.append("")

    # Chain table
    if trace["chains"]:
        header = f"{'chain':<6} {'clock':<10} {'flops':>6} {'inversions':>11}  result"
        lines.append(header)
        lines.append("-" * len(header))
        for record in trace["chains"]:
            problem = chain_result(record, results, done)
            if problem:
                notes.append(problem)
            lines.append(f"{record['chain']:<6} {record['clock']:<10} {record['flops']:>6} "
                         f"{record['inversions']:>11}  {'FAIL' if problem else 'PASS'}")
        lines.append("")

    # Tile chains of the top
    if trace["level"] == "top" and trace["chains"]:
        lines.append("Tile chains on each top chain, from scan_in:")
        for record in trace["chains"]:
            tiles = " ".join(f"{segment[0]}.{segment[2]}" for segment in record["segments"])
            lines.append(f"  {record['chain']:>2}  {tiles or '-':<48}  top flip-flops {record['own_flops']}")
        lines.append("")

    summary = trace.get("summary")
    if summary:
        lines.append(f"scan flip-flops {summary['scan_flops']}, on chains {summary['chained']}, "
                     f"without scan {len(summary['plain'])}")
        for entry in summary["plain"]:
            lines.append(f"  without scan  {entry}")
        lines.append("")

    notes.extend(trace["problems"])
    lines.extend(notes)
    if notes:
        lines.append("")
    lines.append("SCAN SHIFT FAIL" if notes else "SCAN SHIFT PASS")

    text = "\n".join(lines) + "\n"
    Path(arguments.report).write_text(text)
    print(text, end="")
    return 1 if notes else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    trace = commands.add_parser("trace")
    trace.add_argument("--level", choices=sorted(LEVELS), required=True)
    trace.add_argument("--out", required=True)
    trace.add_argument("--width", type=int, default=18)
    trace.add_argument("--models", nargs="+", required=True)
    trace.add_argument("--liberty", nargs="+", required=True)
    trace.add_argument("--netlists", nargs="+", required=True)

    report = commands.add_parser("report")
    report.add_argument("--trace", required=True)
    report.add_argument("--sim")
    report.add_argument("--simulator", default="verilator")
    report.add_argument("--report", required=True)

    arguments = parser.parse_args()
    if arguments.command == "trace":
        return trace_command(arguments)
    return report_command(arguments)


if __name__ == "__main__":
    sys.exit(main())

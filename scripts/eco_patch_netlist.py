import glob
import gzip
import os
import random
import re

KIT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$")


def base_master(master):
    return KIT_SUFFIX.sub("", master)


def register_key(name):
    return REGISTER_SUFFIX.sub("", name)


# liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.kind = "comb"
        self.buses = {}

    def inputs(self):
        return sorted(pin for pin, direction in self.pins.items() if direction == "input")

    def outputs(self):
        return sorted(pin for pin, direction in self.pins.items() if direction == "output")


def library_files(platform_dir, flavour="RVT", corner="SS"):
    lib = os.path.join(platform_dir, "lib", "NLDM")
    names = []
    for family in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
        names += glob.glob(os.path.join(lib, f"asap7sc7p5t_{family}_{flavour}_{corner}_nldm_*.lib*"))
    names += [os.path.join(lib, f"{macro}.lib") for macro in ("fakeram_256x64", "fakeram7_128x64", "fakeram7_64x256")]
    return sorted(names)


def read_liberty(paths):
    """Cells keyed by base name (kit suffix dropped): pin directions, output functions, kind."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        types = {}
        for match in re.finditer(r"type\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
            low = re.search(r"bit_to\s*:\s*(\d+)", match.group(2))
            high = re.search(r"bit_from\s*:\s*(\d+)", match.group(2))
            types[match.group(1)] = (int(high.group(1)), int(low.group(1)))
        cell = None
        depth = 0
        cell_depth = pin_depth = None
        pin = None
        for line in text.splitlines():
            stripped = line.strip()
            opened = stripped.count("{")
            closed = stripped.count("}")
            group = re.match(r"(cell|pin|bus|ff|latch|statetable)\s*\(\s*\"?([^\")]*)\"?", stripped)
            if group and opened:
                kind, name = group.group(1), group.group(2).strip()
                if kind == "cell":
                    base = base_master(name)
                    cell = cells.get(base)
                    if cell is not None and cell.name != name:
                        cell = None
                    elif cell is None:
                        cell = cells[base] = Cell(name)
                    cell_depth = depth
                elif cell is not None and kind in ("pin", "bus") and pin_depth is None:
                    pin = name
                    pin_depth = depth
                elif cell is not None and kind in ("ff", "latch", "statetable"):
                    cell.kind = {"ff": "ff", "latch": "latch", "statetable": "icg"}[kind]
            elif cell is not None:
                attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", stripped)
                if attribute:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    if key == "direction" and pin is not None:
                        cell.pins[pin] = value
                    elif key == "function" and pin is not None:
                        cell.functions[pin] = value
                    elif key == "bus_type" and pin is not None:
                        cell.buses[pin] = types[value]
                    elif key == "clock_gating_integrated_cell":
                        cell.kind = "icg"
            depth += opened - closed
            if pin_depth is not None and depth <= pin_depth:
                pin = pin_depth = None
            if cell_depth is not None and depth <= cell_depth:
                cell = cell_depth = None
    for cell in cells.values():
        if cell.name.startswith("fakeram"):
            cell.kind = "macro"
        elif cell.kind == "comb" and not cell.outputs():
            cell.kind = "none"
        elif cell.kind == "comb" and all(not re.search(r"[A-Z]", f) for f in cell.functions.values()):
            cell.kind = "tie"
        elif cell.kind == "ff" and "SE" in cell.pins:
            cell.kind = "scan_ff"
    # pins of bus ports, bit by bit
    for cell in cells.values():
        for bus, (high, low) in list(cell.buses.items()):
            direction = cell.pins.pop(bus)
            for bit in range(min(high, low), max(high, low) + 1):
                cell.pins[f"{bus}[{bit}]"] = direction
    return cells


class Function:
    """A Liberty function compiled over named inputs, evaluated bit-parallel on Python ints."""

    def __init__(self, text, inputs):
        self.text = text
        self.inputs = inputs
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[!'()*+^&|]|[01]", text)
        self.position = 0
        code = self.parse_or()
        self.code = code
        self.evaluate = eval(f"lambda M, {', '.join(inputs) or '_'}: {code}") if inputs else eval(f"lambda M: {code}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_and(self):
        terms = [self.parse_unary()]
        while self.peek() is not None and self.peek() not in ("+", "|", "^", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.parse_unary())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            return f"(M ^ {self.parse_unary()})"
        token = self.take()
        if token == "(":
            inner = self.parse_or()
            self.take()
            result = inner
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        else:
            result = token
        while self.peek() == "'":
            self.take()
            result = f"(M ^ {result})"
        return result

    def table(self):
        count = len(self.inputs)
        mask = (1 << (1 << count)) - 1
        columns = []
        for index in range(count):
            column = 0
            for row in range(1 << count):
                if row >> index & 1:
                    column |= 1 << row
            columns.append(column)
        return self.evaluate(mask, *columns)


def compile_cell(cell):
    inputs = [pin for pin in cell.inputs()]
    return {pin: Function(text, inputs) for pin, text in cell.functions.items()}


# verilog netlist

TOKEN = re.compile(r"\\(\S+)\s|(\d+'[bhdBHD][0-9a-fA-FxzXZ_]+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+)|(\(\*.*?\*\))|(/\*.*?\*/)|(//[^\n]*)|(\S)", re.S)


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, constant, word, number, attribute, block, line, symbol = match.groups()
        if attribute or block or line:
            continue
        if escaped is not None:
            tokens.append(("id", escaped))
        elif constant is not None:
            tokens.append(("const", constant))
        elif word is not None:
            tokens.append(("id", word))
        elif number is not None:
            tokens.append(("num", number))
        else:
            tokens.append(("sym", symbol))
    return tokens


def constant_bits(text):
    width, value = text.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    width = int(width)
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xzXZ" else "xxxx" for d in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return ["1'b1" if b == "1" else "1'b0" for b in bits]


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.ports = {}
        self.port_order = []
        self.ranges = {}
        self.insts = {}
        self.masters = {}
        self.aliases = {}
        with open(path) as handle:
            self.tokens = tokenize(handle.read())
        self.position = 0
        self.parse()
        del self.tokens
        self.build()

    # parsing
    def peek(self, offset=0):
        return self.tokens[self.position + offset]

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token[1] != expected:
            raise ValueError(f"expected {expected}, found {token[1]} at token {self.position}")
        self.position += 1
        return token

    def parse_range(self):
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return high, low

    def bits_of(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]

    def parse_expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.parse_expression()
                if self.take()[1] == "}":
                    return bits
        if kind == "const":
            self.take()
            return constant_bits(value)
        self.take()
        if self.position < len(self.tokens) and self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take()
                low = int(self.take()[1])
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        return self.bits_of(value)

    def parse(self):
        while self.peek()[1] != "module":
            self.take()
        self.take("module")
        self.name = self.take()[1]
        self.take("(")
        while self.peek()[1] != ")":
            token = self.take()
            if token[0] == "id":
                self.port_order.append(token[1])
        self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                break
            if value in ("input", "output", "inout", "wire"):
                self.take()
                span = self.parse_range() if self.peek()[1] == "[" else None
                while True:
                    name = self.take()[1]
                    if span:
                        self.ranges[name] = span
                    if value != "wire":
                        self.ports[name] = value
                    if self.take()[1] == ";":
                        break
            elif value == "assign":
                self.take()
                left = self.parse_expression()
                self.take("=")
                right = self.parse_expression()
                self.take(";")
                for a, b in zip(left, right):
                    self.aliases.setdefault(a, []).append(b)
            else:
                master = self.take()[1]
                name = self.take()[1]
                self.take("(")
                pins = {}
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take()[1]
                    self.take("(")
                    bits = self.parse_expression() if self.peek()[1] != ")" else []
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take()
                    cell = self.cells.get(base_master(master))
                    if len(bits) == 1 and (cell is None or pin in cell.pins):
                        pins[pin] = bits[0]
                    else:
                        width = len(bits)
                        for index, bit in enumerate(bits):
                            pins[f"{pin}[{width - 1 - index}]"] = bit
                self.take(")")
                self.take(";")
                self.insts[name] = pins
                self.masters[name] = master

    # connectivity
    def build(self):
        parent = {}

        def find(net):
            parent.setdefault(net, net)
            while parent[net] != net:
                parent[net] = parent[parent[net]]
                net = parent[net]
            return net

        for left, rights in self.aliases.items():
            for right in rights:
                a, b = find(left), find(right)
                if a != b:
                    # a port or a constant names the merged net
                    if b.startswith("1'b") or self.port_of(b) and not a.startswith("1'b"):
                        a, b = b, a
                    parent[b] = a
        for name, pins in self.insts.items():
            for pin, net in pins.items():
                pins[pin] = find(net)
        self.alias_root = {net: find(net) for net in parent}
        self.port_bits = {}
        for port, direction in self.ports.items():
            for bit in self.bits_of(port):
                self.port_bits[bit] = (direction, find(bit))
        self.driver = {}
        self.loads = {}
        for name, pins in self.insts.items():
            cell = self.cells.get(base_master(self.masters[name]))
            if cell is None and not pins:
                # taps, fill and decap have neither function nor pins
                cell = self.cells[base_master(self.masters[name])] = Cell(self.masters[name])
                cell.kind = "none"
            if cell is None:
                raise ValueError(f"{name}: master {self.masters[name]} has no Liberty cell")
            for pin, net in pins.items():
                direction = cell.pins.get(pin)
                if direction is None:
                    raise ValueError(f"{name}: {self.masters[name]} has no pin {pin}")
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for bit, (direction, net) in self.port_bits.items():
            if direction == "output":
                self.loads.setdefault(net, []).append(("$port", bit))

    def port_of(self, net):
        base = net.split("[")[0]
        return base in self.ports

    def cell(self, name):
        return self.cells[base_master(self.masters[name])]


# simulation

class Simulator:
    def __init__(self, netlist, functions, width, seed, extra=()):
        self.netlist = netlist
        self.functions = functions
        self.base = width
        self.extra = list(extra)
        self.width = width + len(self.extra)
        self.mask = (1 << self.width) - 1
        self.seed = seed
        self.cache = {}
        netlist.input_nets = {net: bit for bit, (direction, net) in netlist.port_bits.items() if direction == "input"}

    def random_value(self, key):
        """Patterns in four quarters: two even, one mostly ones and one mostly zeros, so that wide
        AND and OR terms (a full-scale metric, say) are exercised too."""
        if key in self.cache:
            return self.cache[key]
        rng = random.Random(f"{self.seed}:{key}")
        quarter = self.base // 4
        words = [rng.getrandbits(quarter) for _ in range(8)]
        high = words[2] | words[3] | words[4]
        low = words[5] & words[6] & words[7]
        value = words[0] | words[1] << quarter | high << 2 * quarter | low << 3 * quarter
        # patterns that a proof found, then random bits where a pattern leaves a source open
        for index, pattern in enumerate(self.extra):
            bit = pattern.get(key)
            if bit is None:
                bit = rng.getrandbits(1)
            value |= bit << (self.base + index)
        self.cache[key] = value
        return value

    def source_value(self, net):
        netlist = self.netlist
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return self.mask
        driver = netlist.driver.get(net)
        if driver is None:
            if net in netlist.input_nets:
                return self.random_value(f"port:{netlist.input_nets[net]}")
            return self.random_value(f"undriven:{id(netlist)}:{net}")
        name, pin = driver
        cell = netlist.cell(name)
        if cell.kind in ("ff", "scan_ff"):
            value = self.random_value(f"reg:{register_key(name)}")
            return value ^ self.mask if pin.startswith("QN") else value
        if cell.kind == "macro":
            return self.random_value(f"macro:{name}/{pin}")
        if cell.kind == "icg":
            return self.random_value(f"clock:{name}")
        if cell.kind == "latch":
            return self.random_value(f"latch:{name}/{pin}")
        return None

    def run(self):
        netlist = self.netlist
        values = {}
        order = self.order()
        for net in order["sources"]:
            values[net] = self.source_value(net)
        functions = self.functions
        mask = self.mask
        for name in order["gates"]:
            pins = netlist.insts[name]
            master = base_master(netlist.masters[name])
            compiled = functions[master]
            cell = netlist.cells[master]
            arguments = [values.get(pins.get(pin), 0) for pin in cell.inputs()]
            for pin, function in compiled.items():
                net = pins.get(pin)
                if net is not None:
                    values[net] = function.evaluate(mask, *arguments)
        self.values = values
        return values

    def order(self):
        netlist = self.netlist
        gates = []
        sources = set()
        pending = {}
        waiting = {}
        ready = []
        for name, pins in netlist.insts.items():
            cell = netlist.cell(name)
            if cell.kind == "comb":
                inputs = [pins[pin] for pin in cell.inputs() if pin in pins]
                pending[name] = 0
                for net in set(inputs):
                    driver = netlist.driver.get(net)
                    if driver is not None and netlist.cell(driver[0]).kind == "comb":
                        pending[name] += 1
                        waiting.setdefault(net, []).append(name)
                    else:
                        sources.add(net)
                if pending[name] == 0:
                    ready.append(name)
        for bit, (direction, net) in netlist.port_bits.items():
            driver = netlist.driver.get(net)
            if driver is None or netlist.cell(driver[0]).kind != "comb":
                sources.add(net)
        for name, pins in netlist.insts.items():
            cell = netlist.cell(name)
            if cell.kind != "comb":
                for pin, net in pins.items():
                    driver = netlist.driver.get(net)
                    if driver is None or netlist.cell(driver[0]).kind != "comb":
                        sources.add(net)
        while ready:
            name = ready.pop()
            gates.append(name)
            cell = netlist.cell(name)
            for pin in cell.outputs():
                net = netlist.insts[name].get(pin)
                for load in waiting.get(net, ()):
                    pending[load] -= 1
                    if pending[load] == 0:
                        ready.append(load)
        if len(gates) != len(pending):
            stuck = [name for name, count in pending.items() if count > 0][:5]
            raise ValueError(f"combinational loop through {stuck}")
        return {"sources": sources, "gates": gates}


def sinks(netlist, skip_ports=()):
    """Compared points: register next state, clock-gate enables, macro inputs, output ports."""
    points = {}
    for name, pins in netlist.insts.items():
        cell = netlist.cell(name)
        if cell.kind in ("ff", "scan_ff"):
            if "D" in pins:
                points[f"reg:{register_key(name)}"] = (name, "D", pins["D"])
        elif cell.kind == "icg":
            points[f"icg:{name}"] = (name, "ENA", pins.get("ENA"))
        elif cell.kind == "macro":
            for pin, net in pins.items():
                if cell.pins.get(pin) == "input":
                    points[f"macro:{name}/{pin}"] = (name, pin, net)
    for bit, (direction, net) in netlist.port_bits.items():
        if direction == "output" and not any(re.fullmatch(pattern, bit) for pattern in skip_ports):
            points[f"port:{bit}"] = ("$port", bit, net)
    return points

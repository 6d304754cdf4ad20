"""Flat gate netlists for the functional ECO.

Reads the structural Verilog that synthesis and the layout write (one
module, cells with named pin connections, no assign), the pin directions
of the kit's and the macros' LEF, and gives each net a hash of the logic
cone that drives it, down to registers, ports and macros.
"""

import hashlib
import re
import sys

sys.setrecursionlimit(200000)

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC_DFF)")
TIE = re.compile(r"^TIE(HI|LO)")
TRANSPARENT = re.compile(r"^(BUF|HB\d)")


def family(cell):
    """Cell type without drive strength and threshold flavour."""
    return re.sub(r"x[0-9p]+f?_ASAP7_75t_[A-Z]+$", "", cell)


def register_name(instance):
    """RTL register name of a synthesized flop instance."""
    return instance.split("$", 1)[0]


def read_directions(lef_paths):
    """{cell: {pin: 'INPUT'|'OUTPUT'|'INOUT'}} from LEF files."""
    directions = {}
    for path in lef_paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


_TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\s*\d+\s*\])?)|(\S)")


def _net_list(text):
    """Nets of a connection: one net, or a concatenation, most significant first."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        inner = text[1:text.rindex("}")]
        return [n for part in _split_top(inner) for n in _net_list(part)]
    return [_net_name(text)]


def _split_top(text):
    parts, depth, current = [], 0, ""
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = re.search(r"\s", text[index:])
            stop = index + end.start() if end else len(text)
            current += text[index:stop] + " "
            index = stop
            continue
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
        index += 1
    parts.append(current)
    return parts


def _net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return re.sub(r"\s+", "", text)


class Netlist:
    """Ports, cells and nets of one flat module."""

    def __init__(self, path, directions):
        self.directions = directions
        self.ports = {}      # port bit -> 'input' | 'output'
        self.cells = {}      # instance -> (cell, {pin bit: net})
        self.drivers = {}    # net -> (instance, pin) or ('<port>', name)
        self.loads = {}      # net -> [(instance, pin)]
        self._read(path)
        self._hash = {}

    def _read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in self._statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                self._port(words[0], words[1])
            elif words[0] == "wire":
                continue
            else:
                self._cell(statement)
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("<port>", port)
            else:
                self.loads.setdefault(port, []).append(("<port>", port))

    @staticmethod
    def _statements(body):
        current = []
        index = 0
        start = 0
        while index < len(body):
            char = body[index]
            if char == "\\":
                end = re.search(r"\s", body[index:])
                index = index + end.start() if end else len(body)
                continue
            if char == ";":
                yield body[start:index].strip()
                start = index + 1
            index += 1

    def _port(self, direction, rest):
        match = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", rest)
        names = match.group(3) if match else rest
        for name in [n.strip() for n in names.split(",") if n.strip()]:
            name = _net_name(name)
            if match:
                high, low = int(match.group(1)), int(match.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction

    def _cell(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError(f"unread statement: {statement[:120]}")
        cell, instance, pins = match.group(1), _net_name(match.group(2)), match.group(3)
        connections = {}
        for pin_match in re.finditer(r"\.(\w+)\s*\(", pins):
            pin = pin_match.group(1)
            start = pin_match.end()
            depth, index = 1, start
            while depth:
                char = pins[index]
                if char == "\\":
                    end = re.search(r"\s", pins[index:])
                    index += end.start()
                    continue
                if char == "(":
                    depth += 1
                elif char == ")":
                    depth -= 1
                index += 1
            nets = _net_list(pins[start:index - 1])
            if len(nets) == 1 and not pins[start:index - 1].strip().startswith("{"):
                connections[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    connections[f"{pin}[{bit}]"] = net
        self.cells[instance] = (cell, connections)
        pin_directions = self.directions.get(cell)
        if pin_directions is None:
            raise ValueError(f"no LEF for cell {cell}")
        for pin, net in connections.items():
            direction = pin_directions.get(pin)
            if direction is None:
                raise ValueError(f"no direction for {cell}/{pin}")
            if direction == "OUTPUT":
                self.drivers[net] = (instance, pin)
            else:
                self.loads.setdefault(net, []).append((instance, pin))

    def is_sequential(self, instance):
        return bool(SEQUENTIAL.match(self.cells[instance][0]))

    def is_macro(self, instance):
        return not self.cells[instance][0].endswith(tuple(
            f"_ASAP7_75t_{flavour}" for flavour in ("L", "SL", "R")))

    def input_pins(self, instance):
        cell, connections = self.cells[instance]
        return sorted(pin for pin in connections if self.directions[cell][pin] != "OUTPUT")

    def leaf(self, net):
        """The name of a cone's leaf, or None where the net comes from a gate."""
        driver = self.drivers.get(net)
        if driver is None:
            return "undriven"
        instance, pin = driver
        if instance == "<port>":
            return f"port:{pin}"
        cell = self.cells[instance][0]
        if TIE.match(cell):
            return "tie:" + ("1" if cell.startswith("TIEHI") else "0")
        if self.is_sequential(instance):
            return f"reg:{register_name(instance)}:{pin}"
        if self.is_macro(instance):
            return f"macro:{instance}:{pin}"
        return None

    def cone_hash(self, net):
        """Hash of the logic that drives a net, buffers seen through."""
        if net in self._hash:
            return self._hash[net]
        leaf = self.leaf(net)
        if leaf is not None:
            value = hashlib.sha1(leaf.encode()).hexdigest()
        else:
            instance, pin = self.drivers[net]
            cell, connections = self.cells[instance]
            kind = family(cell)
            if TRANSPARENT.match(kind):
                (input_pin,) = self.input_pins(instance)
                value = self.cone_hash(connections[input_pin])
            else:
                parts = [kind, pin] + [f"{p}={self.cone_hash(connections[p])}"
                                       for p in self.input_pins(instance)]
                value = hashlib.sha1("|".join(parts).encode()).hexdigest()
        self._hash[net] = value
        return value

    def endpoints(self):
        """{endpoint name: net}: data pins of registers, macro inputs, output ports."""
        found = {}
        for instance, (cell, connections) in self.cells.items():
            if self.is_sequential(instance):
                for pin in self.input_pins(instance):
                    if pin == "CLK" or (cell.startswith("SDF") and pin in ("SE", "SI")):
                        continue
                    found[f"reg:{register_name(instance)}:{pin}"] = connections[pin]
            elif self.is_macro(instance):
                for pin in self.input_pins(instance):
                    if not pin.startswith("clk"):
                        found[f"macro:{instance}:{pin}"] = connections[pin]
        for port, direction in self.ports.items():
            if direction == "output":
                found[f"port:{port}"] = port
        return found

    def cone(self, net, stop=None):
        """Gates of the cone that drives a net, down to leaves or to nets in stop."""
        gates = []
        seen = set()
        todo = [net]
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.leaf(current) is not None or (stop and current in stop and current != net):
                continue
            instance, _ = self.drivers[current]
            gates.append(instance)
            cell, connections = self.cells[instance]
            for pin in self.input_pins(instance):
                todo.append(connections[pin])
        return gates


def read_functions(lib_paths):
    """{cell: {output pin: (input pins, Python expression)}} from Liberty."""
    import gzip
    functions = {}
    for path in lib_paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                stripped = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", stripped)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"pin\s*\(\s*\"?([^\")\s]+)\"?\s*\)", stripped)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                if match and cell and pin:
                    text = match.group(1)
                    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text)))
                    expression = re.sub(r"[A-Za-z_][A-Za-z0-9_]*", lambda m: f"v['{m.group(0)}']", text)
                    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = (names, compile(expression, cell, "eval"))
    return functions


class Simulation:
    """Random words through a netlist's gates, from named leaves."""

    def __init__(self, netlist, functions, width=256):
        self.netlist = netlist
        self.functions = functions
        self.mask = (1 << width) - 1
        self.width = width
        self.value = {}

    def leaf_value(self, leaf):
        if leaf.startswith("tie:"):
            return self.mask if leaf.endswith("1") else 0
        digest = hashlib.sha512(leaf.encode()).digest()
        while len(digest) * 8 < self.width:
            digest += hashlib.sha512(digest).digest()
        return int.from_bytes(digest, "big") & self.mask

    def net(self, net):
        if net in self.value:
            return self.value[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            leaf = self.netlist.leaf(current)
            if leaf is not None:
                self.value[current] = self.leaf_value(leaf)
                stack.pop()
                continue
            instance, pin = self.netlist.drivers[current]
            cell, connections = self.netlist.cells[instance]
            names, code = self.functions[cell][pin]
            missing = [connections[name] for name in names if connections[name] not in self.value]
            if missing:
                stack.extend(missing)
                continue
            inputs = {name: self.value[connections[name]] for name in names}
            self.value[current] = eval(code, {}, {"v": inputs}) & self.mask
            stack.pop()
        return self.value[net]


def _blif_name(text):
    return re.sub(r"[^A-Za-z0-9_]", lambda m: f"_{ord(m.group(0)):02x}", text)


def write_cone_blif(netlist, functions, net, inputs, path):
    """The cone of a net as BLIF, with every leaf in inputs as an input."""
    def node(leaf):
        return {"tie:1": "const1", "tie:0": "const0"}.get(leaf) or _blif_name(leaf)

    lines = [".model cone",
             ".inputs " + " ".join(_blif_name(leaf) for leaf in sorted(inputs) if not leaf.startswith("tie:")),
             ".outputs out", ".names const1", "1", ".names const0"]
    names = {}
    for gate in dict.fromkeys(netlist.cone(net)):
        cell, connections = netlist.cells[gate]
        for pin, (pins, code) in functions[cell].items():
            if pin not in connections:
                continue
            rows = []
            for value in range(1 << len(pins)):
                bits = {name: -((value >> index) & 1) for index, name in enumerate(pins)}
                if eval(code, {}, {"v": bits}) & 1:
                    rows.append("".join(str((value >> index) & 1) for index in range(len(pins))))
            source = []
            for name in pins:
                other = connections[name]
                leaf = netlist.leaf(other)
                source.append(node(leaf) if leaf else "n_" + _blif_name(other))
            target = "n_" + _blif_name(connections[pin])
            names[connections[pin]] = target
            lines.append(".names " + " ".join(source + [target]))
            lines.extend(f"{row} 1" for row in rows)
    leaf = netlist.leaf(net)
    top = node(leaf) if leaf else names[net]
    lines.append(f".names {top} out")
    lines.append("1 1")
    lines.append(".end")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")

# Gate netlists for functional ECOs

import random
import re

# Liberty functions to Python expressions
FUNCTION_TOKENS = [("!", "~"), ("*", "&"), ("+", "|")]


def read_liberty(path):
    cells = {}
    name = None
    pin = None
    direction = {}
    text = open(path).read()
    for line in text.splitlines():
        line = line.strip()
        # The scan view of a flop repeats its pins
        if line.startswith("test_cell"):
            name = None
            continue
        match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match:
            name = match.group(1)
            cells[name] = {"inputs": [], "outputs": [], "functions": {}, "flop": None}
            continue
        if name is None:
            continue
        match = re.match(r'pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'direction\s*:\s*"?(\w+)"?', line)
        if match and pin:
            direction[(name, pin)] = match.group(1)
            if match.group(1) == "input":
                cells[name]["inputs"].append(pin)
            elif match.group(1) == "output":
                cells[name]["outputs"].append(pin)
            continue
        match = re.match(r'function\s*:\s*"([^"]*)"', line)
        if match and pin:
            cells[name]["functions"][pin] = match.group(1)
            continue
        match = re.match(r'next_state\s*:\s*"([^"]*)"', line)
        if match:
            cells[name]["flop"] = match.group(1)
    return cells


def read_module_ports(path, module):
    """A black box's pins from its RTL header, as a cell with no function."""
    text = re.sub(r"//[^\n]*", "", open(path).read())
    match = re.search(r"\bmodule\s+" + re.escape(module) + r"\b.*?\((.*?)\);", text, re.S)
    if not match:
        raise ValueError(f"{path}: no module {module}")
    cell = {"inputs": [], "outputs": [], "functions": {}, "flop": None}
    for direction, name in re.findall(r"\b(input|output)\b[^,;]*?(\w+)\s*(?:,|$)", match.group(1)):
        cell["inputs" if direction == "input" else "outputs"].append(name)
    return {module: cell}


def compile_function(text, inputs):
    expression = text
    for old, new in FUNCTION_TOKENS:
        expression = expression.replace(old, new)
    for word in set(re.findall(r"[A-Za-z_]\w*", expression)):
        if word not in inputs:
            return None
    if expression.strip() in ("0", "1"):
        constant = expression.strip()
        return lambda values, mask: mask if constant == "1" else 0
    code = compile(expression, "<liberty>", "eval")
    return lambda values, mask: eval(code, {}, values) & mask


class Netlist:
    """A flat Verilog netlist of one module, as Yosys and OpenROAD write it."""

    def __init__(self, path, cells, top):
        self.cells = cells
        self.instances = {}
        self.ports = {}
        self.aliases = {}
        self._read(path, top)
        self._index()

    def _read(self, path, top):
        text = open(path).read()
        start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
        if not start:
            raise ValueError(f"{path}: no module {top}")
        end = text.index("endmodule", start.end())
        body = text[start.end():end]
        body = re.sub(r"//[^\n]*", "", body)
        body = re.sub(r"\(\*.*?\*\)", "", body, flags=re.S)
        statements = self._statements(body)

        # Skip the module's port list
        if statements and statements[0].startswith("("):
            statements = statements[1:]
        for statement in statements:
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                for bit in self._declared(words[1]):
                    self.ports[bit] = words[0]
            elif words[0] in ("wire", "reg"):
                continue
            elif words[0] == "assign":
                left, right = words[1].split("=", 1)
                lefts = self._bits(left.strip())
                rights = self._bits(right.strip())
                if len(lefts) != len(rights):
                    raise ValueError(f"assign widths differ: {statement}")
                for target, source in zip(lefts, rights):
                    self.aliases[target] = source
            else:
                self._instance(statement)

    @staticmethod
    def _statements(body):
        statements = []
        current = []
        index = 0
        while index < len(body):
            char = body[index]
            if char == "\\":
                end = index
                while end < len(body) and not body[end].isspace():
                    end += 1
                current.append(body[index:end] + " ")
                index = end
                continue
            if char == ";":
                statements.append("".join(current).strip())
                current = []
            else:
                current.append(char)
            index += 1
        return [statement for statement in statements if statement]

    def _declared(self, text):
        match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", text.strip())
        if match:
            high, low = int(match.group(1)), int(match.group(2))
            names = [name.strip() for name in match.group(3).split(",")]
            step = -1 if high >= low else 1
            return [f"{self._name(name)}[{bit}]" for name in names for bit in range(high, low + step, step)]
        return [self._name(name.strip()) for name in text.split(",")]

    @staticmethod
    def _name(text):
        text = text.strip()
        return text[1:].strip() if text.startswith("\\") else text

    def _bits(self, text):
        text = text.strip()
        if text.startswith("{"):
            parts = self._split_concat(text[1:-1])
            bits = []
            for part in parts:
                bits.extend(self._bits(part))
            return bits
        match = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)", text)
        if match:
            width = int(match.group(1))
            digits = match.group(3).replace("_", "")
            value = int(digits, 2 if match.group(2) == "b" else 16) if digits.isalnum() and "x" not in digits.lower() else 0
            return [f"const{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        match = re.fullmatch(r"(\\\S+|[\w$.]+)\s*\[(\d+)\]", text)
        if match:
            return [f"{self._name(match.group(1))}[{match.group(2)}]"]
        match = re.fullmatch(r"(\\\S+|[\w$.]+)\s*\[(\d+):(\d+)\]", text)
        if match:
            name = self._name(match.group(1))
            high, low = int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [self._name(text)]

    @staticmethod
    def _split_concat(text):
        parts = []
        depth = 0
        current = ""
        for char in text:
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            if char == "," and depth == 0:
                parts.append(current)
                current = ""
            else:
                current += char
        parts.append(current)
        return [part for part in parts if part.strip()]

    def _instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError(f"can't read statement: {statement[:200]}")
        master, name, pins = match.group(1), self._name(match.group(2)), match.group(3)
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*(?:\[\d+\])?)|[^()]*?)\s*\)", pins, re.S):
            net = net.strip()
            if not net:
                continue
            bits = self._bits(net)
            if len(bits) == 1:
                connections[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit
        self.instances[name] = (master, connections)

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 1000:
            net = self.aliases[net]
            seen += 1
        return net

    def _index(self):
        self.driver = {}
        self.loads = {}
        self.flops = {}
        self.macros = {}
        for name, (master, connections) in self.instances.items():
            cell = self.cells.get(master)
            if cell is None:
                raise ValueError(f"no Liberty cell {master} for instance {name}")
            for pin, net in connections.items():
                net = self.resolve(net)
                connections[pin] = net
                if pin in cell["outputs"] or pin.split("[")[0] in cell["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            if cell["flop"] is not None:
                self.flops[name] = master
            elif not cell["functions"] and cell["outputs"]:
                self.macros[name] = master

    def register_name(self, instance):
        return register_name(instance)


def register_name(instance):
    # Yosys appends the flop's inferred type to a register's name
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


class Simulator:
    """Bit-parallel evaluation of a netlist's combinational logic."""

    def __init__(self, netlist, vectors):
        self.netlist = netlist
        self.vectors = vectors
        self.mask = (1 << vectors) - 1
        self.functions = {}
        for master, cell in netlist.cells.items():
            for pin, text in cell["functions"].items():
                function = compile_function(text, cell["inputs"])
                if function is not None:
                    self.functions[(master, pin)] = function
        self._order()

    def _order(self):
        netlist = self.netlist
        gates = set()
        for name, (master, connections) in netlist.instances.items():
            if name in netlist.flops or name in netlist.macros:
                continue
            if any((master, pin) in self.functions for pin in connections):
                gates.add(name)

        # Order gates so that each follows its drivers
        state = {}
        order = []
        for start in sorted(gates):
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    state[name] = 2
                    order.append(name)
                    continue
                if name in state:
                    continue
                state[name] = 1
                stack.append((name, True))
                master, connections = netlist.instances[name]
                for pin in netlist.cells[master]["inputs"]:
                    driver = netlist.driver.get(connections.get(pin))
                    if driver and driver[0] in gates and driver[0] not in state:
                        stack.append((driver[0], False))
        self.order = order

    def run(self, sources):
        """sources: net -> value for every register output, port and macro output."""
        netlist = self.netlist
        values = {"const0": 0, "const1": self.mask}
        values.update(sources)
        mask = self.mask
        for name in self.order:
            master, connections = netlist.instances[name]
            cell = netlist.cells[master]
            inputs = {}
            for pin in cell["inputs"]:
                net = connections.get(pin)
                inputs[pin] = values.get(net, 0) if net is not None else 0
            for pin in cell["functions"]:
                net = connections.get(pin)
                if net is not None and (master, pin) in self.functions:
                    values[net] = self.functions[(master, pin)](inputs, mask)
        return values


def flop_data_pin(netlist, instance):
    master, connections = netlist.instances[instance]
    return connections.get("D")


def flop_output(netlist, instance):
    master, connections = netlist.instances[instance]
    return connections.get("Q")


def random_value(generator, vectors):
    return generator.getrandbits(vectors)


def cone(netlist, net, stop):
    """Gates in the fan-in cone of a net, up to nets in stop."""
    gates = []
    seen = set()
    stack = [net]
    while stack:
        net = stack.pop()
        if net in stop or net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None:
            continue
        name, pin = driver
        if name in netlist.flops or name in netlist.macros:
            continue
        gates.append(name)
        master, connections = netlist.instances[name]
        for input_pin in netlist.cells[master]["inputs"]:
            if input_pin in connections:
                stack.append(connections[input_pin])
    return gates

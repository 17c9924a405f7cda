import re

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("number", int(number))
        else:
            yield ("symbol", symbol)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else ("end", None)

    def take(self, value=None):
        item = self.peek()
        if value is not None and item[1] != value:
            raise ValueError(f"netlist: expected '{value}', found '{item[1]}' at token {self.position}")
        self.position += 1
        return item

    def modules(self):
        result = {}
        while self.peek()[0] != "end":
            kind, value = self.take()
            if kind == "name" and value == "module":
                module = self.module()
                result[module.name] = module
        return result

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                kind, value = self.take()
                if kind == "name":
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.take()
            if value == "endmodule":
                return module
            if value in ("input", "output", "inout", "wire"):
                self.declaration(module, value)
            elif value == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            elif kind == "name":
                self.instance(module, value)
            else:
                raise ValueError(f"netlist: unexpected '{value}' in module {module.name}")

    def declaration(self, module, kind):
        width = None
        if self.peek()[1] == "[":
            self.take("[")
            high = self.take()[1]
            self.take(":")
            low = self.take()[1]
            self.take("]")
            width = (high, low)
        while True:
            name = self.take()[1]
            if width:
                module.widths[name] = width
            if kind != "wire":
                module.directions[name] = kind
            if self.take()[1] == ";":
                return

    def reference(self, module):
        kind, value = self.take()
        if kind == "const":
            size, digits = value.split("'")
            bits = bin(int(digits[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[digits[0].lower()]))[2:]
            bits = bits.zfill(int(size))[-int(size):]
            return [f"1'b{bit}" for bit in bits]
        if self.peek()[1] == "[":
            self.take("[")
            high = self.take()[1]
            if self.peek()[1] == ":":
                self.take(":")
                low = self.take()[1]
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        return module.bits(value)

    def expression(self, module):
        if self.peek()[1] == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.reference(module)
                if self.take()[1] == "}":
                    return bits
        return self.reference(module)

    def instance(self, module, cell):
        name = self.take()[1]
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as stream:
            modules.update(Parser(stream.read()).modules())
    return modules


def cell_outputs(model_paths):
    outputs = {}
    pattern = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)endmodule", re.S | re.M)
    for path in model_paths:
        with open(path) as stream:
            text = stream.read()
        for name, header, body in pattern.findall(text):
            found = set()
            for line in re.findall(r"^\s*output\s+([^;]*);", body, re.M):
                found.update(item.split()[-1] for item in line.split(",") if item.strip())
            # ports declared in the header, as the SRAM models do
            for item in header.split(","):
                words = item.split()
                if words and words[0] == "output":
                    found.add(words[-1])
            outputs[re.sub(r"_ASAP7_75t_\w+$", "", name)] = found
    return outputs


class Flat:
    """Leaf cells with their pins joined into nets; hierarchy names are joined with '/'."""

    def __init__(self, modules, top, outputs):
        self.parent = {}
        self.cells = {}
        self.top = modules[top]
        self.outputs = outputs
        self.expand(modules, self.top, "", {})
        self.drivers = {}
        self.sinks = {}
        for instance, (cell, pins) in self.cells.items():
            base = re.sub(r"_ASAP7_75t_\w+$", "", cell)
            if base not in outputs:
                raise ValueError(f"netlist: no model for cell {cell} ({instance})")
            for pin, net in pins.items():
                net = self.find(net)
                if pin in outputs[base]:
                    self.drivers[net] = (instance, pin)
                else:
                    self.sinks.setdefault(net, []).append((instance, pin))
        self.ports = {}
        for port in self.top.ports:
            for bit in self.top.bits(port):
                self.ports.setdefault(self.find(bit), []).append(bit)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if first.startswith("1'b"):
                first, second = second, first
            self.parent[first] = second

    def expand(self, modules, module, prefix, binding):
        def flat(bit):
            if bit.startswith("1'b"):
                return bit
            return binding.get(bit, prefix + bit)

        for left, right in module.assigns:
            if len(left) != len(right):
                raise ValueError(f"netlist: assign of unequal widths in {module.name}")
            for first, second in zip(left, right):
                self.join(flat(first), flat(second))
        for cell, name, pins in module.instances:
            if cell in modules:
                child = modules[cell]
                inner = {}
                for pin, bits in pins.items():
                    formal = child.bits(pin)
                    if len(formal) != len(bits):
                        raise ValueError(f"netlist: pin {pin} of {prefix}{name} has {len(bits)} bits for {len(formal)}")
                    for formal_bit, bit in zip(formal, bits):
                        inner[formal_bit] = flat(bit)
                self.expand(modules, child, f"{prefix}{name}/", inner)
                continue
            connections = {}
            for pin, bits in pins.items():
                if len(bits) == 1:
                    connections[pin] = flat(bits[0])
            self.cells[prefix + name] = (cell, connections)

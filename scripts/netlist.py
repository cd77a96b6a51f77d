"""Reader of the structural Verilog that OpenROAD writes."""
import re

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}                  # bit name: input or output
        self.instances = {}              # name: (cell, {pin: net})
        self.assigns = []                # (left, right)
        self.buses = {}                  # vector port: its bits, low first
        self.loads = None

    def index(self):
        """Net to its instance pins, built once."""
        self.loads = {}
        for inst, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                self.loads.setdefault(net, []).append((inst, pin))


def bits(width, name):
    if not width:
        return [name]
    high, low = (int(value) for value in re.match(r"\[(\d+):(\d+)\]", width).groups())
    step = 1 if high >= low else -1
    return [f"{name}[{i}]" for i in range(low, high + step, step)]


def read(paths):
    """All modules of the given files, by name."""
    modules = {}
    for path in paths:
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            module = Module(clean(match.group(1)))
            body = match.group(3)
            for statement in body.split(";"):
                statement = statement.strip()
                if not statement:
                    continue
                head = re.match(r"(input|output|inout|wire)\s*(\[\d+:\d+\])?\s*(.*)$", statement, re.S)
                if head:
                    if head.group(1) in ("input", "output"):
                        for name in head.group(3).split(","):
                            port_bits = bits(head.group(2), clean(name))
                            if head.group(2):
                                module.buses[clean(name)] = port_bits
                            for bit in port_bits:
                                module.ports[bit] = head.group(1)
                    continue
                assign = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
                if assign:
                    module.assigns.append((clean(assign.group(1)), clean(assign.group(2))))
                    continue
                inst = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
                if not inst:
                    raise ValueError(f"{path}: unparsed statement in {module.name}: {statement[:80]}")
                pins = {}
                for pin, net in re.findall(r"\.(\\\S+\s|\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", inst.group(3)):
                    net = net.strip()
                    if net.startswith("{"):
                        # A concatenation lists the bus from its top bit down
                        parts = [clean(part) for part in re.findall(r"\\\S+\s|[^\s,{}]+", net + " ")]
                        for index, part in enumerate(parts):
                            pins[f"{clean(pin)}[{len(parts) - 1 - index}]"] = part
                    elif net:
                        pins[clean(pin)] = clean(net)
                module.instances[clean(inst.group(2))] = (clean(inst.group(1)), pins)
            module.index()
            modules[module.name] = module
    return modules


def is_output(modules, cell, pin):
    if cell in modules:
        return modules[cell].ports.get(pin) == "output"
    return pin in OUTPUT_PINS

import re
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);[ \t]*$", re.M | re.S)
CONNECTION = re.compile(r"\.([A-Za-z_]\w*)\s*\(([^()]*)\)")
MODULE = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", re.M | re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?(\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)


class CheckError(Exception):
    pass


def read_directions(files):
    """Pin direction and width of every cell model; an inout that the model drives is an output."""
    directions = {}
    for path in files:
        for match in MODULE.finditer(Path(path).read_text()):
            name, body = match.group(1), match.group(3)
            pins = {}
            for declaration in DECLARATION.finditer(body):
                kind = declaration.group(1)
                width = abs(int(declaration.group(3)) - int(declaration.group(4))) + 1 if declaration.group(2) else 1
                for pin in declaration.group(5).split(","):
                    pin = pin.strip()
                    if kind == "inout":
                        kind_here = "output" if re.search(rf"\bassign\s+{re.escape(pin)}\s*=", body) else "input"
                    else:
                        kind_here = kind
                    pins[pin] = (kind_here, width)
            directions[name] = pins
    return directions


def unescape(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        self.text = Path(path).read_text()
        self.instances = {}
        self.masters = {}
        for match in INSTANCE.finditer(self.text):
            master = match.group(1)
            if master == "module":
                continue
            name = unescape(match.group(2))
            self.instances[name] = match
            self.masters[name] = master

    def ports(self):
        header = self.text[:self.text.index(" wire ")]
        ports = set()
        for declaration in DECLARATION.finditer(header):
            for name in declaration.group(5).split(","):
                name = name.strip()
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    ports |= {f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)}
                else:
                    ports.add(name)
        return ports

    def inject(self, faults, directions, path):
        """Writes a copy in which each fault's pin goes through its own injection mux."""
        bodies = {}
        wires = ["integer fault_select = -1;", "reg fault_value = 1'b0;"]
        assigns = []
        notes = []
        for index, (site, value) in enumerate(faults):
            instance, _slash, pin = site.rpartition("/")
            if instance not in self.instances:
                raise CheckError(f"fault site {site}: no instance {instance} in the netlist")
            master = self.masters[instance]
            match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", pin)
            if master not in directions or not match or match.group(1) not in directions[master]:
                raise CheckError(f"fault site {site}: {master} has no pin {pin}")
            base, bit = match.group(1), match.group(2)
            kind, width = directions[master][base]
            body = bodies.get(instance, self.instances[instance].group(3))
            connection = next((found for found in CONNECTION.finditer(body) if found.group(1) == base), None)
            if connection is None:
                raise CheckError(f"fault site {site}: pin {base} is not connected in the netlist")
            expression = connection.group(2)
            start, end = connection.span(2)
            if bit is not None or width > 1:
                elements = expression.strip()
                if bit is None or not (elements.startswith("{") and elements.endswith("}")):
                    raise CheckError(f"fault site {site}: cannot find one bit of {expression.strip()!r}")
                parts = elements[1:-1].split(",")
                if len(parts) != width:
                    raise CheckError(f"fault site {site}: {len(parts)} bits connected to a {width}-bit pin")
                slot = width - 1 - int(bit)
                offset = start + expression.index("{") + 1 + sum(len(part) + 1 for part in parts[:slot])
                start, end = offset, offset + len(parts[slot])
                expression = parts[slot]
            wire = f"fault_pin_{index}"
            if kind == "input":
                if not expression.strip():
                    raise CheckError(f"fault site {site}: input pin left open")
                wires.append(f"wire {wire};")
                assigns.append(f"assign {wire} = (fault_select == {index}) ? fault_value : ({expression});")
            else:
                wires.append(f"wire {wire};")
                if expression.strip():
                    assigns.append(f"assign {expression} = (fault_select == {index}) ? fault_value : {wire};")
                else:
                    notes.append(f"{site}: output pin left open, the fault cannot act")
            bodies[instance] = body[:start] + f" {wire} " + body[end:]

        # NETLIST COPY
        pieces = []
        cursor = 0
        for instance in sorted(bodies, key=lambda name: self.instances[name].start(3)):
            match = self.instances[instance]
            pieces += [self.text[cursor:match.start(3)], bodies[instance]]
            cursor = match.end(3)
        pieces.append(self.text[cursor:])
        text = "".join(pieces)
        first_wire = text.index("\n wire ") + 1
        close = text.rindex("endmodule")
        text = (text[:first_wire] + "\n".join(f" {line}" for line in wires) + "\n" + text[first_wire:close] +
                "\n".join(f" {line}" for line in assigns) + "\n" + text[close:])
        Path(path).write_text(text)
        return notes

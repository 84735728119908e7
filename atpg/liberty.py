import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.\-+!*&|^\'\[\]]+|[(){};,:\n]')


class Group:
    __slots__ = ("kind", "arguments", "attributes", "groups")

    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


class Pin:
    def __init__(self, name, direction, function):
        self.name = name
        self.direction = direction
        self.function = function


class Cell:
    def __init__(self, name, library):
        self.name = name
        self.library = library
        self.pins = {}
        self.flop = None       # ff group attributes
        self.latch = None      # latch group attributes
        self.clock_gate = None # clock_gating_integrated_cell value
        self.clock_gate_pins = {}
        self.macro = False


def strip(value):
    value = value.strip()
    if value.startswith('"') and value.endswith('"'):
        value = value[1:-1]
    return value.replace("\\\n", "").strip()


def parse(text, path):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    # Some views end a simple attribute at the line end without a semicolon.
    words = TOKEN.findall(text)
    stack = [Group("file", [])]
    position = 0
    while position < len(words):
        word = words[position]
        if word == "}":
            stack.pop()
            position += 1
            continue
        if word in (";", "\n"):
            position += 1
            continue
        following = words[position + 1] if position + 1 < len(words) else None
        if following == ":":
            value = []
            position += 2
            while words[position] not in (";", "}", "\n"):
                value.append(words[position])
                position += 1
            stack[-1].attributes[word] = strip(" ".join(value))
            continue
        if following == "(":
            position += 2
            arguments = [""]
            while words[position] != ")":
                if words[position] == "\n":
                    pass
                elif words[position] == ",":
                    arguments.append("")
                else:
                    arguments[-1] += strip(words[position])
                position += 1
            arguments = [argument for argument in arguments if argument]
            position += 1
            while position < len(words) and words[position] == "\n":
                position += 1
            if position < len(words) and words[position] == "{":
                group = Group(word, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            continue
        sys.exit(f"liberty: {path}: unparsed token '{word}'")
    if len(stack) != 1:
        sys.exit(f"liberty: {path}: unbalanced braces")
    return stack[0]


def read_cells(paths, macro_libraries=()):
    cells = {}
    for path in list(paths) + list(macro_libraries):
        root = parse(open(path).read(), path)
        for library in root.children("library"):
            for group in library.children("cell"):
                name = group.arguments[0]
                if name in cells:
                    continue
                cell = Cell(name, path)
                cell.macro = path in macro_libraries
                for pin_group in group.children("pin"):
                    for pin_name in pin_group.arguments:
                        cell.pins[pin_name] = Pin(pin_name, pin_group.attributes.get("direction"),
                                                  pin_group.attributes.get("function"))
                        if pin_group.attributes.get("clock_gate_enable_pin") == "true":
                            cell.clock_gate_pins["enable"] = pin_name
                        if pin_group.attributes.get("clock_gate_test_pin") == "true":
                            cell.clock_gate_pins["test"] = pin_name
                        if pin_group.attributes.get("clock_gate_clock_pin") == "true":
                            cell.clock_gate_pins["clock"] = pin_name
                        if pin_group.attributes.get("clock_gate_out_pin") == "true":
                            cell.clock_gate_pins["out"] = pin_name
                for bus in group.children("bus"):
                    direction = bus.attributes.get("direction")
                    for pin_group in bus.children("pin"):
                        direction = pin_group.attributes.get("direction", direction)
                    cell.pins[bus.arguments[0]] = Pin(bus.arguments[0], direction, None)
                flops = group.children("ff")
                latches = group.children("latch")
                if flops:
                    cell.flop = dict(flops[0].attributes, state=flops[0].arguments[0])
                if latches:
                    cell.latch = dict(latches[0].attributes, state=latches[0].arguments[0])
                cell.clock_gate = group.attributes.get("clock_gating_integrated_cell")
                cells[name] = cell
    return cells


# BOOLEAN FUNCTIONS
# Liberty writes ! or a trailing ' for NOT, * & or a space for AND, + | for OR and ^ for XOR.
EXPRESSION = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")


def parse_function(text):
    items = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION.match(text, position)
        if not match:
            raise ValueError(f"function '{text}': unparsed at {position}")
        items.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position] == " ":
            position += 1
    index = 0

    def peek():
        return items[index] if index < len(items) else None

    def primary():
        nonlocal index
        item = peek()
        if item is None:
            raise ValueError(f"function '{text}': ends early")
        index += 1
        if item == "!":
            node = ("not", primary())
        elif item == "(":
            node = disjunction()
            if peek() != ")":
                raise ValueError(f"function '{text}': missing )")
            index += 1
        elif item in ("0", "1"):
            node = ("const", int(item))
        elif re.match(r"[A-Za-z_]", item):
            node = ("pin", item)
        else:
            raise ValueError(f"function '{text}': unexpected '{item}'")
        while peek() == "'":
            index += 1
            node = ("not", node)
        return node

    def conjunction():
        nonlocal index
        terms = [exclusive()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^")):
            if peek() in ("*", "&"):
                index += 1
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("and", *terms)

    def exclusive():
        nonlocal index
        node = primary()
        while peek() == "^":
            index += 1
            node = ("xor", node, primary())
        return node

    def disjunction():
        nonlocal index
        terms = [conjunction()]
        while peek() in ("+", "|"):
            index += 1
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("or", *terms)

    tree = disjunction()
    if index != len(items):
        raise ValueError(f"function '{text}': trailing '{items[index]}'")
    return tree

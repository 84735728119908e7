import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:]")


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class Netlist:
    def __init__(self, module, ports, instances):
        self.module = module
        self.ports = ports
        self.instances = instances


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return TOKEN.findall(text)


def fail(message):
    sys.exit(f"netlist: {message}")


def read_netlist(path):
    words = tokens(open(path).read())
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(words):
            fail("unexpected end of file")
        word = words[position]
        position += 1
        if expected is not None and word != expected:
            fail(f"expected '{expected}' and read '{word}' at token {position}")
        return word

    def net():
        word = unescape(take())
        if position < len(words) and words[position] == "[":
            take("[")
            word += f"[{take()}]"
            take("]")
        return word

    modules = 0
    ports = {}
    instances = []
    module = None
    while position < len(words):
        word = take()
        if word != "module":
            fail(f"'{word}' outside a module")
        modules += 1
        if modules > 1:
            fail("more than one module: the reader takes a flat netlist")
        module = unescape(take())
        take("(")
        while take() != ")":
            pass
        take(";")
        while True:
            word = take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                width = None
                if words[position] == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                    width = (high, low)
                names = [unescape(take())]
                while take() == ",":
                    names.append(unescape(take()))
                if word != "wire":
                    for name in names:
                        if width is None:
                            ports[name] = word
                        else:
                            step = 1 if width[0] >= width[1] else -1
                            for bit in range(width[1], width[0] + step, step):
                                ports[f"{name}[{bit}]"] = word
                continue
            if word == "assign":
                fail("assign statements are not read: the netlist must be cells only")
            master = word
            name = unescape(take())
            take("(")
            pins = {}
            while True:
                word = take()
                if word == ")":
                    break
                if word == ",":
                    continue
                if word != ".":
                    fail(f"instance {name}: positional connection '{word}'")
                pin = take()
                take("(")
                if words[position] == ")":
                    take(")")
                    continue
                if "'" in words[position]:
                    fail(f"instance {name} pin {pin}: constant connection")
                if words[position] == "{":
                    take("{")
                    bits = [net()]
                    while take() == ",":
                        bits.append(net())
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                else:
                    pins[pin] = net()
                take(")")
            take(";")
            instances.append(Instance(name, master, pins))
    if module is None:
        fail("no module")
    return Netlist(module, ports, instances)

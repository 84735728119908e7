import sys
from collections import defaultdict, deque

from liberty import parse_function

# NODE KINDS
INPUT, CONST0, CONST1, CONSTX, BUF, NOT, AND, OR, NAND, NOR, XOR, XNOR = range(12)
KIND_NAMES = ["input", "0", "1", "x", "buf", "not", "and", "or", "nand", "nor", "xor", "xnor"]

CLOCK_PORTS = ("core_clk", "adc_clk")

# Physical cells of the kit with no Liberty view, and the reason they carry no logic.
PHYSICAL_ONLY = {
    "bondpad_70x70": "bond pad, a layout cell of the pad ring",
    "sg13g2_Corner": "pad ring corner",
    "sg13g2_Filler200": "pad ring filler",
    "sg13g2_Filler400": "pad ring filler",
    "sg13g2_Filler1000": "pad ring filler",
    "sg13g2_Filler2000": "pad ring filler",
    "sg13g2_Filler4000": "pad ring filler",
    "sg13g2_Filler10000": "pad ring filler",
}


def fail(message):
    sys.exit(f"model: {message}")


class Builder:
    def __init__(self):
        self.kinds = []
        self.fanins = []

    def add(self, kind, fanins=()):
        self.kinds.append(kind)
        self.fanins.append(tuple(fanins))
        return len(self.kinds) - 1


class Cell:
    __slots__ = ("name", "master", "kind", "inputs", "outputs", "library", "order")

    def __init__(self, name, master, kind, library):
        self.name = name
        self.master = master
        self.kind = kind          # comb, flop, latch, clock_gate, macro
        self.library = library
        self.inputs = {}          # pin -> net
        self.outputs = {}         # pin -> net
        self.order = None


class Model:
    """Capture and shift frames of the scanned chip as one combinational network."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.library = cells
        self.builder = Builder()
        self.cells = []
        self.left_out = defaultdict(int)
        self.net_driver = {}
        self.net_loads = defaultdict(list)
        self.sites = defaultdict(list)        # (instance, pin) -> nodes carrying that pin's value
        self.input_nodes = {}                 # (port, frame) -> node
        self.output_nodes = {}                # port -> node in the capture strobe frame
        self.flops = []                       # scan and non-scan flop cells
        self.state_nodes = {}                 # flop -> loaded value node
        self.next_nodes = {}                  # flop -> value after the capture pulse
        self.observe_nodes = {}               # flop -> value seen at unload
        self.falling = set()
        self.macro_outputs = []               # unknown nodes at macro outputs
        self.macro_inputs = []                # nodes seen only by a macro
        self.tck_states = []                  # unknown state nodes of the tck flops
        self.tck_inputs = []                  # data pin nodes of the tck flops
        self._classify()
        self._connect()
        self._build()

    # CELLS
    def _classify(self):
        for instance in self.netlist.instances:
            master = self.library.get(instance.master)
            if master is None:
                if instance.master in PHYSICAL_ONLY:
                    self.left_out[instance.master] += 1
                    continue
                fail(f"cell {instance.master} of {instance.name} is in no Liberty view read")
            if master.macro:
                kind = "macro"
            elif master.flop:
                kind = "flop"
            elif master.latch:
                kind = "latch"
            elif master.clock_gate:
                if master.clock_gate != "latch_posedge_precontrol":
                    fail(f"clock gate {instance.master}: kind {master.clock_gate} is not modelled")
                kind = "clock_gate"
            else:
                outputs = [pin for pin in master.pins.values() if pin.direction == "output"]
                if not outputs:
                    self.left_out[instance.master] += 1
                    continue
                for pin in outputs:
                    if not pin.function:
                        fail(f"cell {instance.master}: output {pin.name} has no function")
                kind = "comb"
            cell = Cell(instance.name, instance.master, kind, master)
            for pin, net in instance.pins.items():
                base = pin.split("[")[0]
                if base not in master.pins:
                    fail(f"cell {instance.name}: pin {pin} is not in {instance.master}")
                direction = master.pins[base].direction
                if direction == "output":
                    cell.outputs[pin] = net
                elif direction == "input":
                    cell.inputs[pin] = net
                else:
                    fail(f"cell {instance.name}: pin {pin} has direction {direction}")
            self.cells.append(cell)

    def _connect(self):
        for port, direction in self.netlist.ports.items():
            if direction == "input":
                self.net_driver[port] = ("port", port)
        for cell in self.cells:
            for pin, net in cell.outputs.items():
                if net in self.net_driver:
                    fail(f"net {net} has two drivers")
                self.net_driver[net] = (cell, pin)
            for pin, net in cell.inputs.items():
                self.net_loads[net].append((cell, pin))
        for cell in self.cells:
            for pin, net in cell.inputs.items():
                if net not in self.net_driver:
                    fail(f"net {net} at {cell.name}/{pin} has no driver")

    # HELPERS
    def _expression(self, tree, pins):
        b = self.builder
        kind = tree[0]
        if kind == "pin":
            if tree[1] not in pins:
                fail(f"function pin {tree[1]} is not connected")
            return pins[tree[1]]
        if kind == "const":
            return b.add(CONST1 if tree[1] else CONST0)
        if kind == "not":
            inner = tree[1]
            if inner[0] == "and":
                return b.add(NAND, [self._expression(item, pins) for item in inner[1:]])
            if inner[0] == "or":
                return b.add(NOR, [self._expression(item, pins) for item in inner[1:]])
            if inner[0] == "xor":
                return b.add(XNOR, [self._expression(item, pins) for item in inner[1:]])
            return b.add(NOT, [self._expression(inner, pins)])
        operator = {"and": AND, "or": OR, "xor": XOR}[kind]
        return b.add(operator, [self._expression(item, pins) for item in tree[1:]])

    def _mux(self, select, one, zero):
        b = self.builder
        return b.add(OR, [b.add(AND, [select, one]), b.add(AND, [b.add(NOT, [select]), zero])])

    # NETWORK
    def _build(self):
        b = self.builder
        self.const_x = b.add(CONSTX)
        self.const0 = b.add(CONST0)
        for port, direction in sorted(self.netlist.ports.items()):
            if direction != "input":
                continue
            for frame in ("A", "B", "C") if port in CLOCK_PORTS else ("A", "C"):
                self.input_nodes[(port, frame)] = b.add(INPUT)
        self._order_cells()
        self._clock_cone()

        # frame A: clocks low, loaded state
        self.net_a = {}
        for port, direction in self.netlist.ports.items():
            if direction == "input":
                self.net_a[port] = self.input_nodes[(port, "A")]
        self.pin_a = {}
        for cell in self.ordered:
            self._cell_frame_a(cell)
        for cell in self.cells:
            if cell.kind == "macro":
                self.macro_inputs.extend(self.net_a[net] for net in cell.inputs.values())

        # frame B: the pulsed clock's tree, enables held
        self.net_b = {port: self.input_nodes[(port, "B")] for port in CLOCK_PORTS}
        for cell in self.ordered:
            if cell in self.clock_cells:
                self._cell_frame_b(cell)

        # A macro clock pin shows a missing pulse only in frame B.
        for cell in self.cells:
            if cell.kind == "macro":
                self.macro_inputs.extend(self.net_b[net] for net in cell.inputs.values() if net in self.net_b)

        # next state at the rising edge
        self._flop_groups()
        for cell in self.flops:
            if cell not in self.falling:
                self._next_state(cell, "rise")

        # frame C: after the falling edge, for the falling-edge flops
        self._frame_c()
        for cell in self.falling:
            self._next_state(cell, "end")

        # observation
        for cell in self.flops:
            if cell in self.state_nodes:
                node = b.add(BUF, [self.next_nodes[cell]])
                self.observe_nodes[cell] = node
                for pin, function in self._flop_outputs(cell):
                    if function == "IQ":
                        self.sites[(cell.name, pin)].append(node)
        for port, direction in self.netlist.ports.items():
            if direction == "output":
                driver = self.net_driver.get(port)
                if driver is None:
                    fail(f"output {port} has no driver")
                self.output_nodes[port] = self.net_a[port]

    def _order_cells(self):
        # Sequential cells break the order at their outputs, except for the asynchronous
        # clear and the transparent latches, which act within the frame.
        depends = {}
        for cell in self.cells:
            if cell.kind == "flop":
                pins = [pin for pin in cell.inputs if pin in self._clear_pins(cell)]
            elif cell.kind == "macro":
                pins = []
            else:
                pins = list(cell.inputs)
            depends[cell] = [self.net_driver[cell.inputs[pin]][0] for pin in pins
                             if self.net_driver[cell.inputs[pin]][0] != "port"]
        users = defaultdict(list)
        count = {}
        for cell, sources in depends.items():
            count[cell] = len(sources)
            for source in sources:
                users[source].append(cell)
        queue = deque(cell for cell in self.cells if count[cell] == 0)
        self.ordered = []
        while queue:
            cell = queue.popleft()
            cell.order = len(self.ordered)
            self.ordered.append(cell)
            for user in users[cell]:
                count[user] -= 1
                if count[user] == 0:
                    queue.append(user)
        if len(self.ordered) != len(self.cells):
            stuck = [cell.name for cell in self.cells if count[cell] > 0][:5]
            fail(f"combinational loop through {', '.join(stuck)}")

    def _clear_pins(self, cell):
        attributes = cell.library.flop or cell.library.latch
        text = attributes.get("clear", "")
        return {token for token in text.replace("!", " ").replace("(", " ").replace(")", " ").split()}

    def _flop_outputs(self, cell):
        return [(pin, cell.library.pins[pin].function) for pin in cell.outputs]

    def _clock_cone(self):
        # Nets that carry core_clk or adc_clk within a frame, through gates and clock gates.
        cone = set(CLOCK_PORTS)
        self.clock_cells = set()
        for cell in self.ordered:
            if cell.kind not in ("comb", "clock_gate"):
                continue
            if cell.kind == "clock_gate":
                clocked = cell.inputs[cell.library.clock_gate_pins["clock"]] in cone
            else:
                clocked = any(net in cone for net in cell.inputs.values())
            if clocked:
                self.clock_cells.add(cell)
                cone.update(cell.outputs.values())
        self.clock_nets = cone

    def _pin_node(self, cell, pin, nets, frame, table):
        net = cell.inputs[pin]
        source = nets[net]
        fanout = len(self.net_loads[net])
        if fanout > 1 or cell.kind in ("flop", "latch", "clock_gate"):
            node = self.builder.add(BUF, [source])
            self.sites[(cell.name, pin)].append(node)
        else:
            node = source
        table[(cell, pin, frame)] = node
        return node

    def _cell_frame_a(self, cell):
        b = self.builder
        if cell.kind == "macro":
            # Unscanned macros: every output is unknown in capture, each on a node of its own.
            for pin, net in cell.outputs.items():
                node = self.builder.add(CONSTX)
                self.net_a[net] = node
                self.macro_outputs.append(node)
            return
        pins = {}
        for pin in cell.inputs:
            if cell.kind == "flop" and pin not in self._clear_pins(cell):
                continue
            pins[pin] = self._pin_node(cell, pin, self.net_a, "A", self.pin_a)
        if cell.kind == "comb":
            for pin, net in cell.outputs.items():
                node = self._expression(parse_function(cell.library.pins[pin].function), pins)
                self.net_a[net] = node
                self.sites[(cell.name, pin)].append(node)
        elif cell.kind == "flop":
            self.flops.append(cell)
            clear = self._expression(parse_function(cell.library.flop["clear"]), pins)
            keep = b.add(NOT, [clear])
            if self._scanned(cell):
                state = b.add(INPUT)
                self.state_nodes[cell] = state
            else:
                state = b.add(CONSTX)
                self.tck_states.append(state)
            value = b.add(AND, [state, keep])
            self._flop_output_nets(cell, value, self.net_a)
            cell_state = self.__dict__.setdefault("flop_a", {})
            cell_state[cell] = (value, clear)
        elif cell.kind == "latch":
            attributes = cell.library.latch
            clear = self._expression(parse_function(attributes["clear"]), pins)
            enable = self._expression(parse_function(attributes["enable"]), pins)
            data = self._expression(parse_function(attributes["data_in"]), pins)
            held = self._mux(enable, data, self.const_x)
            value = b.add(AND, [held, b.add(NOT, [clear])])
            self._flop_output_nets(cell, value, self.net_a)
        elif cell.kind == "clock_gate":
            names = cell.library.clock_gate_pins
            clock = pins[names["clock"]]
            enable = b.add(OR, [pins[names["enable"]], pins[names["test"]]])
            held = self._mux(b.add(NOT, [clock]), enable, self.const_x)
            self.__dict__.setdefault("gate_enable", {})[cell] = held
            node = b.add(AND, [clock, held])
            self.net_a[cell.outputs[names["out"]]] = node
            self.sites[(cell.name, names["out"])].append(node)

    def _flop_output_nets(self, cell, value, nets):
        for pin, function in self._flop_outputs(cell):
            if function == "IQ":
                node = value
            elif function == "IQN":
                node = self.builder.add(NOT, [value])
            else:
                fail(f"cell {cell.name}: output {pin} function {function} is not modelled")
            if nets is self.net_a:
                self.sites[(cell.name, pin)].append(node)
            nets[cell.outputs[pin]] = node

    def _scanned(self, cell):
        return "SCD" in cell.inputs and "SCE" in cell.inputs and not self._tck_clocked(cell)

    def _tck_clocked(self, cell):
        net = cell.inputs[self._clock_pin(cell)]
        return net not in self.clock_nets

    def _clock_pin(self, cell):
        clocked_on = cell.library.flop["clocked_on"].replace("!", "").strip()
        return clocked_on

    def _cell_frame_b(self, cell):
        b = self.builder
        if cell.kind == "clock_gate":
            names = cell.library.clock_gate_pins
            clock = self._pin_node(cell, names["clock"], self.net_b, "B", self.pin_a)
            node = b.add(AND, [clock, self.gate_enable[cell]])
            self.net_b[cell.outputs[names["out"]]] = node
            self.sites[(cell.name, names["out"])].append(node)
            return
        pins = {}
        for pin, net in cell.inputs.items():
            if net in self.clock_nets:
                pins[pin] = self._pin_node(cell, pin, self.net_b, "B", self.pin_a)
            else:
                pins[pin] = self.pin_a[(cell, pin, "A")]
        for pin, net in cell.outputs.items():
            node = self._expression(parse_function(cell.library.pins[pin].function), pins)
            self.net_b[net] = node
            self.sites[(cell.name, pin)].append(node)

    def _flop_groups(self):
        # The falling-edge flops are those whose clock pin is reached from a clock port with
        # an odd number of inversions. They capture after the rising-edge flops have changed.
        for cell in self.flops:
            if not self._scanned(cell):
                continue
            parity = self._clock_parity(cell.inputs[self._clock_pin(cell)])
            if parity is None:
                fail(f"flop {cell.name}: clock polarity is not unate")
            inverted = cell.library.flop["clocked_on"].strip().startswith("!")
            if parity ^ inverted:
                self.falling.add(cell)

    def _clock_parity(self, net):
        parities = set()
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, parity = stack.pop()
            if (net, parity) in seen:
                continue
            seen.add((net, parity))
            if net in CLOCK_PORTS:
                parities.add(parity)
                continue
            driver = self.net_driver[net]
            if driver[0] == "port":
                continue
            cell, pin = driver
            if cell.kind == "clock_gate":
                stack.append((cell.inputs[cell.library.clock_gate_pins["clock"]], parity))
                continue
            if cell.kind != "comb":
                continue
            tree = parse_function(cell.library.pins[pin].function)
            for input_pin, net_in in cell.inputs.items():
                if net_in not in self.clock_nets:
                    continue
                sense = unateness(tree, input_pin)
                if sense is None:
                    return None
                stack.append((net_in, parity ^ sense))
        if len(parities) != 1:
            return None if parities else 0
        return parities.pop()

    def _next_state(self, cell, edge):
        b = self.builder
        value_a, clear_a = self.flop_a[cell]
        clock_pin = self._clock_pin(cell)
        pins_a = {pin: self._data_pin(cell, pin, "A") for pin in cell.inputs}
        clock_a = pins_a[clock_pin]
        net = cell.inputs[clock_pin]
        clock_b = self._pin_node(cell, clock_pin, self.net_b, "B", self.pin_a) if net in self.net_b else clock_a
        if not self._scanned(cell):
            self.tck_inputs.extend(pins_a[pin] for pin in cell.inputs if pin not in self._clear_pins(cell))
            return
        clocked = self._expression(parse_function(cell.library.flop["clocked_on"]), {clock_pin: clock_a})
        clocked_b = self._expression(parse_function(cell.library.flop["clocked_on"]), {clock_pin: clock_b})
        if edge == "rise":
            trigger = b.add(AND, [b.add(NOT, [clocked]), clocked_b])
            data = self._expression(parse_function(cell.library.flop["next_state"]), pins_a)
            captured = self._mux(trigger, data, value_a)
            self.next_nodes[cell] = b.add(AND, [captured, b.add(NOT, [clear_a])])
        else:
            trigger = b.add(AND, [clocked, b.add(NOT, [clocked_b])])
            pins_c = {pin: self._data_pin(cell, pin, "C") for pin in cell.inputs if pin != clock_pin}
            data = self._expression(parse_function(cell.library.flop["next_state"]), pins_c)
            clear_c = self._expression(parse_function(cell.library.flop["clear"]), pins_c)
            captured = self._mux(trigger, data, value_a)
            self.next_nodes[cell] = b.add(AND, [captured, b.add(NOT, [clear_c])])

    def _data_pin(self, cell, pin, frame):
        key = (cell, pin, frame)
        if key in self.pin_a:
            return self.pin_a[key]
        nets = self.net_a if frame == "A" else self.net_c
        return self._pin_node(cell, pin, nets, frame, self.pin_a)

    def _frame_c(self):
        # Values after the falling edge: rising-edge flops hold their next state, clocks are
        # low again, and the inputs are those of the vector (the shift applies new scan data).
        b = self.builder
        needed = set()
        stack = [cell.inputs[pin] for cell in self.falling for pin in cell.inputs
                 if pin != self._clock_pin(cell)]
        while stack:
            net = stack.pop()
            if net in needed:
                continue
            needed.add(net)
            driver = self.net_driver[net]
            if driver[0] == "port":
                continue
            cell, _ = driver
            if cell.kind in ("comb",):
                stack.extend(cell.inputs.values())
        self.net_c = {}
        for port, direction in self.netlist.ports.items():
            if direction == "input":
                self.net_c[port] = self.input_nodes[(port, "C")]
        for cell in self.ordered:
            outputs = [net for net in cell.outputs.values() if net in needed]
            if not outputs:
                continue
            if cell.kind == "flop":
                if cell in self.falling or not self._scanned(cell):
                    value = self.flop_a[cell][0]
                else:
                    value = self.next_nodes[cell]
                for pin, function in self._flop_outputs(cell):
                    node = b.add(BUF, [value]) if function == "IQ" else b.add(NOT, [value])
                    self.sites[(cell.name, pin)].append(node)
                    self.net_c[cell.outputs[pin]] = node
            elif cell.kind == "comb":
                pins = {pin: self._pin_node(cell, pin, self.net_c, "C", self.pin_a)
                        for pin in cell.inputs}
                for pin, net in cell.outputs.items():
                    node = self._expression(parse_function(cell.library.pins[pin].function), pins)
                    self.net_c[net] = node
                    self.sites[(cell.name, pin)].append(node)
            else:
                for net in outputs:
                    self.net_c[net] = self.net_a[net]


def unateness(tree, pin):
    """0 if the function is positive unate in pin, 1 if negative, None if binate."""
    senses = set()

    def walk(node, inverted):
        kind = node[0]
        if kind == "pin":
            if node[1] == pin:
                senses.add(inverted)
        elif kind == "not":
            walk(node[1], not inverted)
        elif kind == "xor":
            for item in node[1:]:
                walk(item, inverted)
                walk(item, not inverted)
        elif kind in ("and", "or"):
            for item in node[1:]:
                walk(item, inverted)

    walk(tree, False)
    if len(senses) != 1:
        return None
    return int(senses.pop())

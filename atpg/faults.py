import sys
from collections import defaultdict

from liberty import parse_function

PAD_CORE_PINS = {"sg13g2_IOPadIn": ("p2c",), "sg13g2_IOPadOut16mA": ("c2p",), "sg13g2_IOPadOut4mA": ("c2p",),
                 "sg13g2_IOPadOut30mA": ("c2p",)}
MASKED_OUTPUTS_EXCEPT = ("out_d[",)


class Fault:
    __slots__ = ("index", "cell", "pin", "stuck", "sites", "representative", "location", "status", "detail")

    def __init__(self, index, cell, pin, stuck):
        self.index = index
        self.cell = cell
        self.pin = pin
        self.stuck = stuck
        self.sites = []
        self.representative = None
        self.location = "scanned"
        self.status = None
        self.detail = None

    @property
    def site(self):
        return f"{self.cell.name}/{self.pin}"


class FaultList:
    def __init__(self, model):
        self.model = model
        self.faults = []
        self.parent = []
        self._universe()
        self._collapse()
        self._locate()

    # UNIVERSE
    def _universe(self):
        model = self.model
        for cell in model.cells:
            if cell.kind == "macro":
                continue
            if cell.master.startswith("sg13g2_IOPad"):
                if cell.master not in PAD_CORE_PINS:
                    sys.exit(f"faults: pad {cell.master} of {cell.name} is not modelled")
                pins = list(PAD_CORE_PINS[cell.master])
            else:
                pins = sorted(cell.inputs) + sorted(cell.outputs)
            for pin in pins:
                for stuck in (0, 1):
                    fault = Fault(len(self.faults), cell, pin, stuck)
                    fault.sites = self._sites(cell, pin)
                    self.faults.append(fault)
                    self.parent.append(fault.index)

    def _sites(self, cell, pin):
        model = self.model
        nodes = model.sites.get((cell.name, pin))
        if nodes:
            return list(nodes)
        if pin in cell.inputs:
            # a single load shares its value with the driver's output
            driver = model.net_driver[cell.inputs[pin]]
            if driver[0] == "port":
                return [node for (port, frame), node in model.input_nodes.items() if port == driver[1]]
            source, source_pin = driver
            nodes = model.sites.get((source.name, source_pin))
            if nodes:
                return list(nodes)
            if cell.inputs[pin] in model.net_a:
                return [model.net_a[cell.inputs[pin]]]
        return []

    # EQUIVALENCE
    def _find(self, index):
        while self.parent[index] != index:
            self.parent[index] = self.parent[self.parent[index]]
            index = self.parent[index]
        return index

    def _union(self, first, second):
        first, second = self._find(first), self._find(second)
        if first != second:
            low, high = min(first, second), max(first, second)
            self.parent[high] = low

    def _collapse(self):
        model = self.model
        table = {(fault.cell.name, fault.pin, fault.stuck): fault.index for fault in self.faults}
        self.rules = defaultdict(int)

        # fanout-free nets: the driver's output and the single load's input
        for net, loads in model.net_loads.items():
            if len(loads) != 1:
                continue
            driver = model.net_driver.get(net)
            if driver is None or driver[0] == "port":
                continue
            source, source_pin = driver
            load, load_pin = loads[0]
            for stuck in (0, 1):
                first = table.get((source.name, source_pin, stuck))
                second = table.get((load.name, load_pin, stuck))
                if first is not None and second is not None:
                    self._union(first, second)
                    self.rules["fanout-free net"] += 1

        # single gates: an input at its controlling value and the output it forces
        for cell in model.cells:
            if cell.kind != "comb" or len(cell.outputs) != 1 or cell.master.startswith("sg13g2_IOPad"):
                continue
            output = next(iter(cell.outputs))
            tree = parse_function(cell.library.pins[output].function)
            inverted = 0
            if tree[0] == "not" and tree[1][0] in ("and", "or", "pin"):
                inverted, tree = 1, tree[1]
            if tree[0] == "pin":
                literals, control = [tree], None
            elif tree[0] in ("and", "or"):
                literals, control = list(tree[1:]), 0 if tree[0] == "and" else 1
            else:
                continue
            plain = all(item[0] == "pin" or (item[0] == "not" and item[1][0] == "pin") for item in literals)
            if not plain:
                continue
            for item in literals:
                negative = item[0] == "not"
                pin = item[1][1] if negative else item[1]
                if control is None:
                    pairs = [(stuck, stuck ^ inverted ^ negative) for stuck in (0, 1)]
                else:
                    pairs = [(control ^ negative, control ^ inverted)]
                for input_stuck, output_stuck in pairs:
                    first = table.get((cell.name, pin, input_stuck))
                    second = table.get((cell.name, output, output_stuck))
                    if first is not None and second is not None:
                        self._union(first, second)
                        self.rules["single gate"] += 1
        for fault in self.faults:
            fault.representative = self._find(fault.index)
        self.representatives = [fault for fault in self.faults if fault.representative == fault.index]

    # LOCATION
    def _locate(self):
        # The tck domain holds the tck flops and every cell whose outputs reach nothing but
        # tck-domain cells and the tdo pad. Macro pins are the cell pins on nets that meet a macro.
        model = self.model
        tck = {cell for cell in model.flops if cell not in model.state_nodes}
        changed = True
        while changed:
            changed = False
            for cell in reversed(model.ordered):
                if cell in tck or cell.kind not in ("comb", "latch", "clock_gate"):
                    continue
                loads = [load for net in cell.outputs.values() for load, _ in model.net_loads[net]]
                ports = [net for net in cell.outputs.values() if net in model.netlist.ports]
                if ports and any(port != "tdo" for port in ports):
                    continue
                if (loads or ports) and all(load in tck for load in loads):
                    tck.add(cell)
                    changed = True
        self.tck_cells = tck
        macro_nets = set()
        for cell in model.cells:
            if cell.kind == "macro":
                macro_nets.update(cell.inputs.values())
                macro_nets.update(cell.outputs.values())
        for fault in self.faults:
            cell = fault.cell
            net = cell.inputs.get(fault.pin) or cell.outputs.get(fault.pin)
            if cell in tck:
                fault.location = "tck_domain"
            elif net in macro_nets:
                fault.location = "macro_pins"

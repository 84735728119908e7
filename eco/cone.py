#!/usr/bin/env python3
import argparse
import json
import re
import sys

# CELLS THAT END A CONE
# Registers, latches, pads and macros are matched by name, and a clock gate, which
# synthesis names by number, by the first register that it clocks. Tie cells are
# constants, whatever their name.
LEAF_PATTERNS = [r"^sg13g2_s?dfrbpq?_", r"^sg13g2_dl[hl]", r"^sg13g2_s?lgcp_", r"^sg13g2_IOPad", r"^RM_IHPSG13_"]
TIES = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}


def is_clock_gate(cell_type):
    return re.match(r"^sg13g2_s?lgcp_", cell_type) is not None


def is_leaf(cell_type):
    return any(re.match(pattern, cell_type) for pattern in LEAF_PATTERNS)


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            module = json.load(handle)["modules"][top]
        self.cells = module["cells"]
        self.ports = {}
        self.driver = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input":
                    self.driver[bit] = ("port", name, index)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            if not directions and cell["connections"]:
                sys.exit(f"FAIL cell {name} ({cell['type']}) has no port directions")
            for pin, bits in cell["connections"].items():
                if directions[pin] == "output":
                    for index, bit in enumerate(bits):
                        self.driver[bit] = ("cell", name, pin if len(bits) == 1 else f"{pin}[{index}]")
        self.memo = {}
        self.canonical = {}
        self.by_canonical = {}
        for name, cell in self.cells.items():
            if not is_leaf(cell["type"]):
                continue
            key = name
            if is_clock_gate(cell["type"]):
                clocked = sorted(load for bit in cell["connections"]["GCLK"] for load in self.loads(bit))
                if not clocked:
                    sys.exit(f"FAIL clock gate {name} clocks nothing")
                key = "clock gate of " + clocked[0]
            if key in self.by_canonical:
                sys.exit(f"FAIL {name} and {self.by_canonical[key]} both match as {key}")
            self.canonical[name] = key
            self.by_canonical[key] = name

    def load_pins(self, bit):
        if not hasattr(self, "load_pin_map"):
            self.load_pin_map = {}
            for name, cell in self.cells.items():
                for pin, bits in cell["connections"].items():
                    if cell["port_directions"].get(pin) == "input":
                        for b in bits:
                            self.load_pin_map.setdefault(b, []).append((name, pin))
        return self.load_pin_map.get(bit, [])

    def loads(self, bit):
        if not hasattr(self, "load_map"):
            self.load_map = {}
            for name, cell in self.cells.items():
                for pin, bits in cell["connections"].items():
                    if cell["port_directions"].get(pin) == "input":
                        for b in bits:
                            self.load_map.setdefault(b, []).append(name)
        return self.load_map.get(bit, [])

    def inputs(self, name):
        cell = self.cells[name]
        directions = cell["port_directions"]
        return [(pin, bits) for pin, bits in sorted(cell["connections"].items()) if directions[pin] == "input"]

    # Combinational cells behind a bit, up to the leaves, ties included.
    def cone(self, bits, found):
        stack = [bit for bit in bits if not isinstance(bit, str)]
        while stack:
            bit = stack.pop()
            source = self.driver.get(bit)
            if source is None or source[0] == "port":
                continue
            name = source[1]
            cell_type = self.cells[name]["type"]
            if is_leaf(cell_type) or name in found:
                continue
            found.add(name)
            if cell_type in TIES:
                continue
            for pin, pin_bits in self.inputs(name):
                stack.extend(b for b in pin_bits if not isinstance(b, str))
        return found


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="frozen netlist, Yosys JSON")
    parser.add_argument("--new", required=True, help="patched netlist, Yosys JSON")
    parser.add_argument("--changed", required=True, help="equiv_status of the frozen against the patched RTL")
    parser.add_argument("--top", default="yambol_rx")
    parser.add_argument("--out", required=True, help="cone file, JSON")
    args = parser.parse_args()

    old = Netlist(args.old, args.top)
    new = Netlist(args.new, args.top)
    if set(old.by_canonical) != set(new.by_canonical):
        added = sorted(set(new.by_canonical) - set(old.by_canonical))
        removed = sorted(set(old.by_canonical) - set(new.by_canonical))
        print(f"FAIL registers added {added[:5]} or removed {removed[:5]}: the cone copy handles neither")
        return 1

    # CHANGED REGISTERS
    # Each unproven wire of the RTL comparison is a register, found by its name in the
    # netlists, or a wire that carries one, which has no register of its own.
    with open(args.changed) as handle:
        text = handle.read()
    if "Found a total of" not in text and "Found 0 unproven" not in text and "are proven and 0 are unproven" not in text:
        print(f"FAIL {args.changed} holds no equiv_status summary")
        return 1
    wires = re.findall(r"^\s*Unproven \$equiv \S+: \\(\S+)_gold( \[(\d+)\])?", text, re.M)
    registers = []
    carriers = []
    for wire, _, bit in wires:
        pattern = re.escape(wire) + (re.escape(f"[{bit}]") if bit else "") + r"\$_"
        found = [name for name in new.by_canonical.values()
                 if name.startswith(wire) and re.match(pattern, name) and not is_clock_gate(new.cells[name]["type"])]
        if found:
            registers.extend(found)
        else:
            carriers.append(wire + (f"[{bit}]" if bit else ""))
    if not registers:
        print("FAIL no changed register was found in the netlists")
        return 1

    roots = []
    for name in sorted(set(registers)):
        if name not in old.cells:
            print(f"FAIL {name} is not in the frozen netlist")
            return 1
        roots.append((name, "D", new.cells[name]["connections"]["D"]))
        clock = new.driver.get(new.cells[name]["connections"]["CLK"][0])
        if clock and clock[0] == "cell" and is_clock_gate(new.cells[clock[1]]["type"]):
            gate = old.by_canonical[new.canonical[clock[1]]]
            if all(root[0] != gate for root in roots):
                roots.append((gate, "GATE", new.cells[clock[1]]["connections"]["GATE"]))

    # CONES
    gates = set()
    for name, pin, bits in roots:
        new.cone(bits, gates)

    def reference(bit):
        if isinstance(bit, str):
            return {"const": bit}
        source = new.driver.get(bit)
        if source is None:
            return {"undriven": True}
        if source[0] == "port":
            return {"port": source[1], "index": source[2]}
        if source[1] in gates:
            return {"net": bit}
        return {"leaf": old.by_canonical[new.canonical[source[1]]], "pin": source[2]}

    cells = []
    for name in sorted(gates):
        cell = new.cells[name]
        pins = {}
        for pin, bits in sorted(cell["connections"].items()):
            if len(bits) != 1:
                print(f"FAIL {name} has a bus pin {pin}")
                return 1
            if cell["port_directions"][pin] == "output":
                pins[pin] = {"drives": bits[0]}
            else:
                pins[pin] = reference(bits[0])
        cells.append({"name": name, "type": cell["type"], "pins": pins})
    changed = [{"register": name, "pin": pin, "source": reference(bits[0])} for name, pin, bits in roots]
    with open(args.out, "w") as handle:
        json.dump({"changed": changed, "cells": cells}, handle, indent=1)
    # FROZEN CONES
    # The frozen netlist's cells behind the changed inputs that feed nothing else are
    # left without a load by the patch, which bounds what it removes.
    old_gates = set()
    for name, pin, _ in roots:
        old.cone(old.cells[name]["connections"][pin], old_gates)
    root_pins = {(name, pin) for name, pin, _ in roots}
    dead = set()
    changed_dead = True
    while changed_dead:
        changed_dead = False
        for gate in old_gates - dead:
            cell = old.cells[gate]
            outputs = [b for p, bits in cell["connections"].items() if cell["port_directions"][p] == "output" for b in bits]
            users = [(load, pin) for b in outputs for load, pin in old.load_pins(b)]
            if all(load in dead or (load, pin) in root_pins for load, pin in users):
                dead.add(gate)
                changed_dead = True
    leaves = {json.dumps(ref) for cell in cells for ref in cell["pins"].values() if "leaf" in ref}
    print(f"frozen cone cells: {len(old_gates)}, of them left without a load: {len(dead)}")
    print(f"cone nets: {sum(1 for cell in cells for ref in cell['pins'].values() if 'drives' in ref)}, "
          f"leaf nets joined: {len(leaves)}")

    types = {}
    for cell in cells:
        types[cell["type"]] = types.get(cell["type"], 0) + 1
    print(f"unproven wires that carry a changed register: {len(carriers)} ({', '.join(carriers)})")
    print(f"changed register inputs: {len(changed)}")
    for root in changed:
        print(f"  {root['register']}/{root['pin']}")
    print(f"cone cells: {len(cells)} ({', '.join(f'{count} {kind}' for kind, count in sorted(types.items()))})")
    return 0


if __name__ == "__main__":
    sys.exit(main())

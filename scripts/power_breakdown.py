#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys
from pathlib import Path

import numpy as np

CORE_HZ = 140.0e6
CORE_PERIOD_NS = 7.142
CLOCK_GATES = {"sg13g2_slgcp_1", "sg13g2_lgcp_1"}
CELL_OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
KINDS = ["clock network", "sequential", "combinational", "macro", "pad"]
SIGNOFF_FIGURES = {
    "clock network": "clock_power_mw",
    "sequential": "sequential_power_mw",
    "combinational": "combinational_power_mw",
    "macro": "macro_power_mw",
    "pad": "pad_power_mw",
}
TOLERANCE_MW = 0.1
UNIT_NAME = re.compile(r"^u_core\.(u_[^.]+)\.")
PAD_RING = "pad ring"
PADS_ONLY = "unattributed: drives only pads"
NO_REGISTER = "unattributed: reaches no register"


def fail(message):
    sys.exit(f"power_breakdown: {message}")


# INPUT FILES
def read_instances(path):
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    power = {}
    with open(path) as handle:
        if handle.readline().rstrip("\n") != header:
            fail(f"{path}:1: header is not '{header}'")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(field) * 1e3 for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: cannot read '{line.rstrip()}'")
            if fields[0] in power:
                fail(f"{path}:{number}: {fields[0]} is listed twice")
            power[fields[0]] = (fields[1], *values)
    return power


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_TRAILER = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity "
    "[get_ports *] sta::set_power_input_port_activity] {",
    "    foreach object $objects {",
    "        set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "    }",
    "}",
]


def read_activity(path):
    activity = {}
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    number = 0
    while number < len(lines):
        line = lines[number]
        match = ACTIVITY_LINE.match(line)
        if match:
            key = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                activity[key] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path}:{number + 1}: cannot read '{line}'")
            number += 1
        elif lines[number:] == ACTIVITY_TRAILER:
            number = len(lines)
        else:
            fail(f"{path}:{number + 1}: cannot read '{line}'")
    if not activity:
        fail(f"{path} holds no activity")
    return activity


CLOCK_TREE_HEADER = ["clock", "section", "kind", "level", "master", "name", "count", "value", "unit"]


def read_clock_tree(path):
    cells = {}
    sinks = collections.Counter()
    with open(path) as handle:
        if handle.readline().rstrip("\n").split("\t") != CLOCK_TREE_HEADER:
            fail(f"{path}:1: header is not the clock tree table's")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(CLOCK_TREE_HEADER):
                fail(f"{path}:{number}: cannot read '{line.rstrip()}'")
            clock, section, kind, level, master, name, count = fields[:7]
            if section == "cell":
                cells[name] = (clock, kind, master)
            elif section == "sinks" and kind in ("flop", "latch"):
                sinks[name] += int(count)
    if not cells:
        fail(f"{path} lists no clock network cell")
    return cells, sinks


# NETLIST
TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*(?:\[\d+\])?)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|([().,{}]))")


def tokens(text, where):
    position = 0
    found = []
    while position < len(text):
        if text[position:].strip() == "":
            break
        match = TOKEN.match(text, position)
        if not match:
            fail(f"{where}: cannot read '{text[position:position + 40]}'")
        escaped, plain, constant, mark = match.groups()
        if escaped:
            found.append(("net", escaped[1:]))
        elif plain:
            found.append(("net", plain))
        elif constant:
            found.append(("constant", constant))
        else:
            found.append(("mark", mark))
        position = match.end()
    return found


def connections(text, where):
    items = tokens(text, where)
    pins = {}
    index = 0

    def expect(mark):
        nonlocal index
        if index >= len(items) or items[index] != ("mark", mark):
            fail(f"{where}: expected '{mark}' in the port list")
        index += 1

    while index < len(items):
        expect(".")
        if index >= len(items) or items[index][0] != "net":
            fail(f"{where}: expected a pin name")
        pin = items[index][1]
        index += 1
        expect("(")
        nets = []
        if items[index] == ("mark", "{"):
            index += 1
            while items[index] != ("mark", "}"):
                if items[index][0] not in ("net", "constant"):
                    fail(f"{where}: cannot read the bus on pin {pin}")
                nets.append(items[index][1] if items[index][0] == "net" else None)
                index += 1
                if items[index] == ("mark", ","):
                    index += 1
            index += 1
        elif items[index][0] in ("net", "constant"):
            nets.append(items[index][1] if items[index][0] == "net" else None)
            index += 1
        expect(")")
        if len(nets) == 1:
            pins[pin] = nets[0]
        else:
            for bit, net in enumerate(reversed(nets)):
                pins[f"{pin}[{bit}]"] = net
        if index < len(items):
            expect(",")
    return pins


def pin_direction(master, pin):
    base = pin.split("[")[0]
    if master.startswith("RM_IHPSG13_"):
        return "output" if base == "A_DOUT" else "input"
    if master == "sg13g2_IOPadIn" and base in ("p2c", "pad"):
        return "output" if base == "p2c" else "input"
    if master.startswith("sg13g2_IOPadOut") and base in ("c2p", "pad"):
        return "output" if base == "pad" else "input"
    if master.startswith("bondpad_") and base == "pad":
        return "passive"
    if master.startswith("sg13g2_") and not master.startswith("sg13g2_IOPad"):
        return "output" if base in CELL_OUTPUTS else "input"
    fail(f"no pin directions are known for {master}/{pin}")


Instance = collections.namedtuple("Instance", "master pins")


def read_netlist(path):
    text = Path(path).read_text()
    if "//" in text or "/*" in text:
        fail(f"{path} holds comments, which this reader does not take")
    statements = text.split(";")
    if statements[-1].strip() != "endmodule":
        fail(f"{path}: the file does not end with a single endmodule")
    statements.pop()
    ports = {}
    instances = {}
    line = 1
    top = None
    for statement in statements:
        leading = statement[:len(statement) - len(statement.lstrip())]
        where = f"{path}:{line + leading.count(chr(10))}"
        line += statement.count("\n")
        body = statement.strip()
        if top is None:
            match = re.fullmatch(r"module\s+(\S+)\s*\((.*)\)", body, re.S)
            if not match:
                fail(f"{where}: expected the module header")
            top = match.group(1)
            continue
        match = re.fullmatch(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$,\s]+)", body)
        if match:
            names = [name.strip() for name in match.group(4).split(",")]
            for name in names:
                if match.group(2) is None:
                    ports[name] = match.group(1)
                else:
                    high, low = int(match.group(2)), int(match.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = match.group(1)
            continue
        if re.fullmatch(r"wire\s+(?:\[\d+:\d+\]\s+)?(\\\S+|[\w$]+)", body):
            continue
        match = re.fullmatch(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", body, re.S)
        if match and match.group(1) not in ("assign", "module", "endmodule"):
            name = match.group(2).lstrip("\\")
            if name in instances:
                fail(f"{where}: instance {name} appears twice")
            try:
                instances[name] = Instance(match.group(1), connections(match.group(3), where))
            except IndexError:
                fail(f"{where}: the port list of {name} ends early")
            continue
        fail(f"{where}: cannot read '{body[:80]}'")
    return top, ports, instances


def connectivity(ports, instances):
    drivers = {}
    loads = collections.defaultdict(list)
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = ("port", port)
        elif direction == "output":
            loads[port].append(("port", port))
        else:
            fail(f"port {port} is {direction}, which this reader does not take")
    for name, instance in instances.items():
        for pin, net in instance.pins.items():
            if net is None:
                continue
            direction = pin_direction(instance.master, pin)
            if direction == "output":
                if net in drivers:
                    fail(f"net {net} has two drivers, {drivers[net]} and {name}/{pin}")
                drivers[net] = (name, pin)
            elif direction == "input":
                loads[net].append((name, pin))
    return drivers, loads


# KINDS
def is_pad(master):
    return (master.startswith("sg13g2_IOPad") or master.startswith("bondpad_") or master == "sg13g2_Corner"
            or re.fullmatch(r"sg13g2_Filler\d+", master) is not None)


def register_clock_pin(instance):
    if instance.master in CLOCK_GATES:
        return None
    for pin in ("CLK", "GATE_N", "GATE"):
        if pin in instance.pins:
            return pin
    return None


def kind_of(name, instance, clock_cells):
    if is_pad(instance.master):
        return "pad"
    if instance.master.startswith("RM_"):
        return "macro"
    if name in clock_cells:
        return "clock network"
    if register_clock_pin(instance):
        return "sequential"
    return "combinational"


# REACH
# Every net gets the set of named registers and macros that it reaches first, as a bit
# mask. Combinational cells, clock network cells and registers without a unit in their
# name pass it on, so a clock gate's enable reaches the registers that the gate clocks.
def reach_masks(instances, kinds, loads, end_index, pad_bit):
    direct = collections.defaultdict(int)
    successors = collections.defaultdict(list)
    output_nets = collections.defaultdict(list)
    for name, instance in instances.items():
        for pin, net in instance.pins.items():
            if net is not None and pin_direction(instance.master, pin) == "output":
                output_nets[name].append(net)
    for net, net_loads in loads.items():
        for name, pin in net_loads:
            if name == "port":
                direct[net] |= pad_bit
            elif name in end_index:
                direct[net] |= 1 << end_index[name]
            elif kinds[name] == "pad":
                if instances[name].master.startswith("sg13g2_IOPadOut"):
                    direct[net] |= pad_bit
            else:
                successors[net].extend(output_nets[name])
    masks = {}
    expanded = set()
    on_path = set()
    loops = 0
    for start in list(loads):
        if start in masks:
            continue
        stack = [start]
        while stack:
            net = stack[-1]
            if net in masks:
                stack.pop()
                continue
            if net not in expanded:
                expanded.add(net)
                on_path.add(net)
                for following in successors[net]:
                    if following in masks:
                        continue
                    if following in on_path:
                        loops += 1
                    else:
                        stack.append(following)
                continue
            mask = direct[net]
            for following in successors[net]:
                mask |= masks.get(following, 0)
            masks[net] = mask
            on_path.discard(net)
            stack.pop()
    return masks, output_nets, loops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--clock-tree", required=True)
    parser.add_argument("--report", help="sign-off's report.json, by default two folders above --instances")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    report_path = arguments.report or str(Path(arguments.instances).resolve().parent.parent / "report.json")
    for path in (arguments.instances, arguments.activity, arguments.netlist, arguments.clock_tree, report_path):
        if not Path(path).is_file():
            fail(f"{path} does not exist")

    power = read_instances(arguments.instances)
    activity = read_activity(arguments.activity)
    clock_cells, tree_sinks = read_clock_tree(arguments.clock_tree)
    top, ports, instances = read_netlist(arguments.netlist)
    drivers, loads = connectivity(ports, instances)
    figures = json.loads(Path(report_path).read_text()).get("figures")
    if not figures or any(figure not in figures for figure in [*SIGNOFF_FIGURES.values(), "power_mw"]):
        fail(f"{report_path} lacks the power figures")

    # Netlist against power table
    missing = [name for name in instances if name not in power]
    if missing:
        fail(f"{len(missing)} netlist instances have no power, {missing[:3]}")
    for name in clock_cells:
        if name not in instances:
            fail(f"clock network cell {name} is not in the netlist")
    physical = [name for name in power if name not in instances]
    physical_power = sum(power[name][4] for name in physical)
    if physical_power != 0.0:
        fail(f"{len(physical)} instances outside the netlist draw {physical_power:.6f} mW")

    # POWER BY KIND
    kinds = {name: kind_of(name, instance, clock_cells) for name, instance in instances.items()}
    kind_power = collections.defaultdict(lambda: np.zeros(4))
    for name, kind in kinds.items():
        kind_power[kind] += power[name][1:]
    total_power = sum(values[3] for values in kind_power.values())
    kind_rows = []
    kind_problems = []
    for kind in KINDS:
        internal, switching, leakage, total = kind_power[kind]
        signoff = figures[SIGNOFF_FIGURES[kind]]
        difference = total - signoff
        if abs(difference) > TOLERANCE_MW:
            kind_problems.append(f"{kind} is {total:.3f} mW against sign-off's {signoff:.3f} mW")
        kind_rows.append([kind, total, signoff, difference, internal, switching, leakage])
    signoff_total = figures["power_mw"]
    if abs(total_power - signoff_total) > TOLERANCE_MW:
        kind_problems.append(f"the total is {total_power:.3f} mW against sign-off's {signoff_total:.3f} mW")
    kind_rows.append(["total", total_power, signoff_total, total_power - signoff_total,
                      *[sum(kind_power[kind][index] for kind in KINDS) for index in range(3)]])

    # UNITS
    def named_unit(name):
        match = UNIT_NAME.match(name)
        return match.group(1) if match else None

    ends = [name for name, kind in kinds.items()
            if kind in ("sequential", "macro") and named_unit(name)]
    end_index = {name: index for index, name in enumerate(ends)}
    pad_bit = 1 << len(ends)
    unit_names = sorted({named_unit(name) for name in ends})
    unit_masks = {unit: 0 for unit in unit_names}
    for name, index in end_index.items():
        unit_masks[named_unit(name)] |= 1 << index
    masks, output_nets, loops = reach_masks(instances, kinds, loads, end_index, pad_bit)

    share_cache = {}

    def shares_of(mask):
        if mask not in share_cache:
            registers = mask & (pad_bit - 1)
            if registers == 0:
                share_cache[mask] = {PADS_ONLY if mask & pad_bit else NO_REGISTER: 1.0}
            else:
                count = registers.bit_count()
                shares = {}
                for unit, unit_mask in unit_masks.items():
                    reached = (registers & unit_mask).bit_count()
                    if reached:
                        shares[unit] = reached / count
                share_cache[mask] = shares
        return share_cache[mask]

    unit_shares = {}
    split_power = 0.0
    for name, instance in instances.items():
        kind = kinds[name]
        if kind == "pad":
            unit_shares[name] = {PAD_RING: 1.0}
        elif kind != "clock network" and named_unit(name):
            unit_shares[name] = {named_unit(name): 1.0}
        else:
            mask = 0
            for net in output_nets[name]:
                mask |= masks.get(net, 0)
            unit_shares[name] = shares_of(mask)
            if len(unit_shares[name]) > 1:
                split_power += power[name][4]

    unit_power = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, shares in unit_shares.items():
        for unit, share in shares.items():
            unit_power[unit][kinds[name]] += share * power[name][4]
            unit_power[unit]["total"] += share * power[name][4]
    unattributed = sum(unit_power[unit]["total"] for unit in (PADS_ONLY, NO_REGISTER) if unit in unit_power)
    unit_order = sorted((unit for unit in unit_power if unit.startswith("u_")),
                        key=lambda unit: -unit_power[unit]["total"])
    unit_order += [unit for unit in (PAD_RING, PADS_ONLY, NO_REGISTER) if unit in unit_power]

    # REGISTERS
    def clock_state(name, pin):
        net = instances[name].pins[pin]
        for _ in range(len(clock_cells) + 1):
            driver, driver_pin = drivers.get(net, (None, None))
            if driver is None:
                return None, "undriven clock"
            if driver == "port" or driver not in clock_cells:
                return None, "clock from outside the traced tree"
            clock, cell_kind, _master = clock_cells[driver]
            if cell_kind == "gate":
                return clock, "gated"
            if cell_kind in ("pad", "mux", "root"):
                return clock, "ungated"
            inputs = [input_net for input_pin, input_net in instances[driver].pins.items()
                      if pin_direction(instances[driver].master, input_pin) == "input" and input_net]
            if len(inputs) != 1:
                return clock, f"clock passes {driver} with {len(inputs)} inputs"
            net = inputs[0]
        return None, "clock loop"

    registers = []
    for name, kind in kinds.items():
        if kind != "sequential":
            continue
        pin = register_clock_pin(instances[name])
        clock, state = clock_state(name, pin)
        q_key, clock_key = f"{name}.Q", f"{name}.{pin}"
        for key in (q_key, clock_key):
            if key not in activity:
                fail(f"{arguments.activity} has no activity for {key}")
        shares = unit_shares[name]
        unit = max(shares, key=shares.get)
        registers.append({
            "name": name, "unit": unit, "clock": clock or "-", "state": state,
            "q": activity[q_key][0] / CORE_HZ, "clk": activity[clock_key][0] / (2.0 * CORE_HZ),
            "internal": power[name][1], "total": power[name][4],
        })
    states = collections.Counter(register["state"] for register in registers)
    odd_states = [state for state in states if state not in ("gated", "ungated")]
    tree_mismatch = [state for state in ("gated", "ungated") if states[state] != tree_sinks[state]]

    register_rows = []
    for unit in sorted({register["unit"] for register in registers}, key=lambda unit: (not unit.startswith("u_"), unit)):
        row = [unit]
        for state in ("gated", "ungated"):
            group = [register for register in registers if register["unit"] == unit and register["state"] == state]
            if group:
                row += [len(group), float(np.mean([register["q"] for register in group])),
                        float(np.mean([register["clk"] for register in group])),
                        sum(register["internal"] for register in group)]
            else:
                row += [0, None, None, 0.0]
        register_rows.append(row)

    groups = collections.defaultdict(list)
    for register in registers:
        if register["state"] == "ungated":
            rtl_name = re.sub(r"(\[\d+\])+$", "", re.sub(r"\$_\w+$", "", register["name"]))
            groups[rtl_name].append(register)
    group_rows = []
    for rtl_name, group in groups.items():
        group_rows.append([rtl_name, group[0]["unit"], group[0]["clock"], len(group),
                           float(np.mean([register["q"] for register in group])),
                           float(np.mean([register["clk"] for register in group])),
                           sum(register["internal"] for register in group),
                           sum(register["total"] for register in group)])
    group_rows.sort(key=lambda row: (row[4], -row[6]))

    # OUTPUT
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    def number(value, digits=6):
        return "-" if value is None else f"{value:.{digits}f}"

    def write_table(file_name, header, rows, digits=6):
        with open(out / file_name, "w") as handle:
            handle.write("\t".join(header) + "\n")
            for row in rows:
                handle.write("\t".join(number(cell, digits) if isinstance(cell, float) or cell is None else str(cell)
                                       for cell in row) + "\n")

    write_table("kinds.tsv", ["kind", "power_mw", "signoff_mw", "difference_mw", "internal_mw", "switching_mw",
                              "leakage_mw"], kind_rows)
    unit_rows = []
    for unit in unit_order:
        values = unit_power[unit]
        unit_rows.append([unit, values["total"], 100.0 * values["total"] / total_power,
                          *[values[kind] for kind in KINDS]])
    write_table("units.tsv", ["unit", "power_mw", "share_pct", *[f"{kind.replace(' ', '_')}_mw" for kind in KINDS]],
                unit_rows)
    write_table("registers.tsv", ["unit", "gated", "gated_q_per_cycle", "gated_clock_per_cycle", "gated_internal_mw",
                                  "ungated", "ungated_q_per_cycle", "ungated_clock_per_cycle", "ungated_internal_mw"],
                register_rows)
    write_table("ungated_registers.tsv", ["register", "unit", "clock", "count", "q_per_cycle", "clock_per_cycle",
                                          "internal_mw", "total_mw"], group_rows)

    def rst_table(handle, header, rows):
        widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
        rule = "  ".join("=" * width for width in widths)
        handle.write(rule + "\n")
        handle.write("  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip() + "\n")
        handle.write(rule + "\n")
        for row in rows:
            handle.write("  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip() + "\n")
        handle.write(rule + "\n\n")

    with open(out / "power_breakdown.rst", "w") as handle:
        handle.write("Power breakdown\n===============\n\n")
        handle.write(f"The power of {top} is read from {Path(arguments.instances).name} and its activity from "
                     f"{Path(arguments.activity).name}. Toggle rates are given per core cycle at "
                     f"{CORE_HZ / 1e6:.1f} MHz, for Q as changes and for the clock pin as rising edges.\n\n")
        rst_table(handle, ["kind", "power (mW)", "sign-off (mW)", "difference (mW)"],
                  [[row[0], f"{row[1]:.3f}", f"{row[2]:.3f}", f"{row[3]:+.4f}"] for row in kind_rows])
        if kind_problems:
            handle.write("The kinds differ from sign-off by more than 0.1 mW: " + "; ".join(kind_problems) + ".\n\n")
        else:
            handle.write("Every kind agrees with sign-off's figure within 0.1 mW.\n\n")
        handle.write(f"Cells without a unit in their name go to the units of the named registers and macros "
                     f"that they reach first, in proportion to the count reached. {unattributed:.3f} mW "
                     f"({100.0 * unattributed / total_power:.2f}% of the total) could not be attributed, and "
                     f"{split_power:.3f} mW was shared out between several units.\n\n")
        rst_table(handle, ["unit", "power (mW)", "share (%)", "clock (mW)", "sequential (mW)", "combinational (mW)",
                           "macro (mW)", "energy (pJ/cycle)"],
                  [[row[0], f"{row[1]:.3f}", f"{row[2]:.1f}", f"{row[3]:.3f}", f"{row[4]:.3f}", f"{row[5]:.3f}",
                    f"{row[6]:.3f}", f"{row[1] * CORE_PERIOD_NS:.2f}"] for row in unit_rows])
        rst_table(handle, ["unit", "gated", "Q", "clock", "internal (mW)", "ungated", "Q", "clock", "internal (mW)"],
                  [[row[0], row[1], number(row[2], 4), number(row[3], 3), f"{row[4]:.3f}",
                    row[5], number(row[6], 4), number(row[7], 3), f"{row[8]:.3f}"] for row in register_rows])
        if odd_states or tree_mismatch:
            handle.write("Registers whose clock was not traced: "
                         + ", ".join(f"{states[state]} {state}" for state in odd_states) + ". "
                         + " ".join(f"The clock tree table counts {tree_sinks[state]} {state} flops and latches, "
                                    f"and the netlist {states[state]}." for state in tree_mismatch) + "\n\n")
        handle.write("The ungated register groups that draw the most internal power, with how often their Q "
                     "changes:\n\n")
        top_groups = sorted(group_rows, key=lambda row: -row[6])[:30]
        rst_table(handle, ["register", "clock", "count", "Q", "clock", "internal (mW)"],
                  [[row[0], row[2], row[3], f"{row[4]:.4f}", f"{row[5]:.3f}", f"{row[6]:.3f}"] for row in top_groups])
        if loops:
            handle.write(f"The reach search met {loops} combinational loops and cut them.\n")

    for problem in kind_problems:
        print(f"WARNING {problem}")
    if odd_states:
        print("WARNING registers whose clock was not traced: "
              + ", ".join(f"{states[state]} {state}" for state in odd_states))
    for state in tree_mismatch:
        print(f"WARNING {state} registers: {states[state]} here, {tree_sinks[state]} in {arguments.clock_tree}")
    print(f"total {total_power:.3f} mW, unattributed {unattributed:.3f} mW, shared {split_power:.3f} mW, "
          f"{len(registers)} registers ({states['gated']} gated, {states['ungated']} ungated)")
    print(f"POWER BREAKDOWN WRITTEN {out}")


if __name__ == "__main__":
    main()

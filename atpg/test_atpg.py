#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
from collections import Counter
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))

import chains as chain_trace
import procedures
from engine import Engine, Patterns
from faults import FaultList
from fsim import Circuit
from liberty import read_cells
from model import Model
from netlist import read_netlist
from sat import Generator

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_LIBERTY = KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

# EXPECTED CLASSES OF THE SMALL NETLIST
# With a, b, c on adc_d[8], adc_d[9], adc_d[10], f = a b + !a c + b c and g = a b c.
# Universe: u1 to u5 have 3, 3, 3, 4 and 4 pins and each flop 6, so 2 x 29 = 58 faults.
# Collapsing joins 6 fanout-free nets (t1, t2, t3, f, g, q0) at both values, 12 pairs, and
# the single-gate rules add 12 more (2 for each and2, 2 for the nor2b, 3 for the or3 and 3
# for the and3). No pair closes a loop, so 58 - 24 = 34 classes remain.
# In capture scan_en is 0, so:
#   u3/A sa0 with u3/B sa0, u3/X sa0 and u4/C sa0: redundant, since b c is the consensus of
#     a b and !a c (4 faults, 1 class, named by its first fault)
#   flop0/SCD sa0 and sa1: redundant, the scan input is never selected (2)
#   flop0/SCE sa0, flop1/SCE sa0: tied, scan_en is 0 (2 faults, 2 classes)
# That leaves 58 - 8 = 50 faults in 29 classes with a test: fault coverage 50 / 58 = 86.2%,
# test coverage 50 / 50 = 100%. u5/X sa0 (with u5/A, u5/B, u5/C sa0 and flop1/D sa0) is
# detected only by a = b = c = 1, with rst_n at 1.
EXPECTED = {
    "universe": 58,
    "collapsed": 34,
    "UD": {"redundant": {"u3/A sa0", "flop0/SCD sa0", "flop0/SCD sa1"}, "tied": {"flop0/SCE sa0", "flop1/SCE sa0"}},
    "DT": 50,
    "fault_coverage": 86.2,
    "test_coverage": 100.0,
}


# CHANGED COPIES
# no_consensus: u3 takes a in place of b, so f = a b + c and its gate is no longer redundant.
# unknown_cell: u5 names a cell that the Liberty does not hold.
VARIANTS = {
    "no_consensus": ("sg13g2_and2_1 u3 (.A(adc_d[9])", "sg13g2_and2_1 u3 (.A(adc_d[8])"),
    "unknown_cell": ("sg13g2_and3_1 u5", "sg13g2_and3_9 u5"),
}


def variant(path, name, out):
    old, new = VARIANTS[name]
    text = Path(path).read_text()
    if old not in text:
        sys.exit(f"atpg test: {path} has no '{old}' to change")
    target = Path(out) / f"{name}.v"
    target.write_text(text.replace(old, new))
    return target


def failures_of(netlist_path, out):
    failures = []
    cells = read_cells([str(CELL_LIBERTY)])
    model = Model(read_netlist(netlist_path), cells)
    circuit = Circuit(model.builder.kinds, model.builder.fanins, out, 1)
    chains = chain_trace.trace(model, circuit, count=1)
    if [cell.name for cell in chains[0]] != ["flop0", "flop1"]:
        failures.append(f"chain {[cell.name for cell in chains[0]]}")
    fault_list = FaultList(model)
    engine = Engine(model, circuit, fault_list, chains)
    faults = fault_list.representatives
    if len(fault_list.faults) != EXPECTED["universe"]:
        failures.append(f"universe {len(fault_list.faults)}, expected {EXPECTED['universe']}")
    if len(faults) != EXPECTED["collapsed"]:
        failures.append(f"collapsed {len(faults)}, expected {EXPECTED['collapsed']}")

    # every value of the two flops, rst_n, a, b and c: 64 patterns, one block
    rows = numpy.array([[(pattern >> bit) & 1 for bit in range(6)] for pattern in range(64)], dtype=numpy.uint8)
    inputs = numpy.zeros((64, len(procedures.CAPTURE_PI)), dtype=numpy.uint8)
    inputs[:, procedures.CAPTURE_PI.index("rst_n")] = rows[:, 2]
    for column, port in zip((3, 4, 5), ("adc_d[8]", "adc_d[9]", "adc_d[10]")):
        inputs[:, procedures.CAPTURE_PI.index(port)] = rows[:, column]
    patterns = Patterns(rows[:, 0:2].copy(), inputs, numpy.ones(64, dtype=numpy.uint8))
    detect = engine.fault_simulate(patterns, numpy.ones(len(faults), dtype=numpy.uint8))
    generator = Generator(model, engine, 10000)
    for fault, word in zip(faults, detect.tolist()):
        name = f"{fault.site} sa{fault.stuck}"
        result, _ = generator.solve(fault)
        if word and result != "sat":
            failures.append(f"{name}: simulation detects it, SAT gives {result}")
        if not word and result == "sat":
            failures.append(f"{name}: SAT finds a test that exhaustive simulation does not confirm")
        if word:
            fault.status, fault.detail = "DT", None
        else:
            fault.status, fault.detail = generator.classify(fault)
    words = {fault.index: word for fault, word in zip(faults, detect.tolist())}
    single = [fault for fault in fault_list.faults if (fault.site, fault.stuck) == ("u5/X", 0)]
    hits = [pattern for pattern in range(64) if single and words[single[0].representative] >> pattern & 1]
    vectors = {tuple(rows[pattern, 2:6].tolist()) for pattern in hits}
    if vectors != {(1, 1, 1, 1)}:
        failures.append(f"u5/X sa0 detected by rst_n, a, b, c in {sorted(vectors)}, expected only 1 1 1 1")
    by_index = {fault.index: fault for fault in faults}
    for fault in fault_list.faults:
        representative = by_index[fault.representative]
        fault.status, fault.detail = representative.status, representative.detail
    found = {}
    for fault in faults:
        if fault.status == "UD":
            found.setdefault(fault.detail, set()).add(f"{fault.site} sa{fault.stuck}")
        elif fault.status != "DT":
            failures.append(f"{fault.site} sa{fault.stuck}: class {fault.status} {fault.detail}")
    if found != EXPECTED["UD"]:
        failures.append(f"undetectable classes {found}, expected {EXPECTED['UD']}")
    counts = Counter(fault.status for fault in fault_list.faults)
    fault_coverage = round(100.0 * counts["DT"] / len(fault_list.faults), 1)
    test_coverage = round(100.0 * counts["DT"] / (len(fault_list.faults) - counts["UD"]), 1)
    if counts["DT"] != EXPECTED["DT"]:
        failures.append(f"{counts['DT']} faults detected, expected {EXPECTED['DT']}")
    if (fault_coverage, test_coverage) != (EXPECTED["fault_coverage"], EXPECTED["test_coverage"]):
        failures.append(f"coverage {fault_coverage}% / {test_coverage}%, expected "
                        f"{EXPECTED['fault_coverage']}% / {EXPECTED['test_coverage']}%")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default="tests/cases/atpg")
    parser.add_argument("--variant", choices=sorted(VARIANTS),
                        help="check a changed copy of the small netlist against its classes")
    parser.add_argument("--out", default="build/atpg/test")
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    cases = Path(arguments.cases)
    netlist = cases / "small.v"
    if arguments.variant:
        netlist = variant(netlist, arguments.variant, out)
    failures = failures_of(netlist, out)

    # The reader must stop on a cell that no Liberty view holds.
    if not arguments.variant:
        unknown = variant(cases / "small.v", "unknown_cell", out)
        probe = subprocess.run([sys.executable, "-c", (
            "import sys; sys.path.insert(0, %r)\n"
            "from liberty import read_cells; from model import Model; from netlist import read_netlist\n"
            "Model(read_netlist(%r), read_cells([%r]))\n") % (str(Path(__file__).resolve().parent),
                                                             str(unknown), str(CELL_LIBERTY))],
            capture_output=True, text=True)
        if probe.returncode == 0 or "sg13g2_and3_9 of u5 is in no Liberty view read" not in probe.stderr:
            failures.append(f"the reader did not stop on sg13g2_and3_9: exit {probe.returncode}, {probe.stderr.strip()}")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"atpg test: {'FAIL' if failures else 'PASS'}, {len(failures)} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

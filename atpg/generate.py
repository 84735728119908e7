#!/usr/bin/env python3
import argparse
import json
import multiprocessing
import os
import sys
import time
from collections import Counter
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))

import chains as chain_trace
import procedures
import stil
from engine import Engine, Patterns
from faults import FaultList
from fsim import Circuit
from liberty import read_cells
from model import Model
from netlist import read_netlist
from sat import Generator

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_LIBERTY = KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
PAD_LIBERTY = KIT / "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"
MACRO_LIBERTY = KIT / "sg13g2_sram/lib"
FLUSH = "0011"


def log(message):
    print(message, flush=True)


class Run:
    def __init__(self, arguments):
        self.arguments = arguments
        self.out = Path(arguments.out)
        self.out.mkdir(parents=True, exist_ok=True)
        self.times = {}
        self.rng = numpy.random.default_rng(arguments.seed)

    def timed(self, name, start):
        self.times[name] = round(time.time() - start, 1)

    # SET-UP
    def read(self):
        start = time.time()
        netlist = read_netlist(self.arguments.netlist)
        masters = sorted({instance.master for instance in netlist.instances if instance.master.startswith("RM_")})
        macro_views = [str(MACRO_LIBERTY / f"{master}_typ_1p20V_25C.lib") for master in masters]
        library = read_cells([str(CELL_LIBERTY), str(PAD_LIBERTY)], macro_views)
        self.model = Model(netlist, library)
        self.circuit = Circuit(self.model.builder.kinds, self.model.builder.fanins, self.out / "lib",
                               self.arguments.threads)
        self.chains = chain_trace.trace(self.model, self.circuit)
        self.fault_list = FaultList(self.model)
        self.engine = Engine(self.model, self.circuit, self.fault_list, self.chains)
        self.faults = self.fault_list.representatives
        self.timed("read and model", start)
        log(f"model: {len(self.model.cells)} cells, {len(self.model.state_nodes)} scan cells, "
            f"{len(self.model.builder.kinds)} nodes, chains {[len(chain) for chain in self.chains]}")
        log(f"faults: {len(self.fault_list.faults)} in the universe, {len(self.faults)} after collapsing")

    # CHAIN TEST
    def chain_test(self):
        start = time.time()
        values = []
        for chain in self.chains:
            values.append([int(FLUSH[index % len(FLUSH)]) for index in range(len(chain))])
        self.flush = values
        loads = [stil.load_string(chain, cells, self.model.falling) for chain, cells in zip(values, self.chains)]
        unloads = [stil.unload_string(chain) for chain in values]
        vectors = procedures.setup_vectors()
        vectors += procedures.load_unload(vectors[-1].inputs, loads, ["X" * procedures.SHIFT_VECTORS] * 8, "pattern 0")
        vectors += procedures.load_unload(vectors[-1].inputs, ["0" * procedures.SHIFT_VECTORS] * 8, unloads,
                                          "flush unload")
        seen, _ = self.engine.shift_good(vectors)
        _, _, expected = self.engine.shift_steps(vectors)
        compared = expected != 2
        wrong = int((compared & (seen != expected)).sum())
        if wrong or int(compared.sum()) != len(self.model.state_nodes):
            sys.exit(f"atpg: the chain test does not unload its flush in the model ({wrong} bits differ)")
        candidates = self.shift_candidates()
        detect = self.engine.shift_faults(vectors, candidates)
        for fault, cycle in zip(candidates, detect.tolist()):
            if cycle >= 0:
                fault.status, fault.detail = "DT", "chain_test"
        self.chain_candidates = set(fault.index for fault in candidates)
        split = self.frozen_cells([fault for fault in candidates if fault.status is None], vectors)
        self.timed("chain test", start)
        log(f"chain test: {len(candidates)} faults simulated through the shift, "
            f"{int((detect >= 0).sum())} detected, {split} more with a frozen cell's value split")

    def frozen_cells(self, faults, vectors):
        # A fault that stops a scan cell's clock leaves the cell at its power-up value, which
        # three-valued simulation can only call unknown. For each chain that such a fault
        # reaches, the reached cell nearest the scan output is started at 0 in one machine and
        # at 1 in another, the rest unknown as before. A fault that fails the flush in both
        # machines of one chain fails it whatever that cell held.
        model = self.model
        clock_pins = {}
        for (cell, pin, frame), node in model.pin_a.items():
            if cell in model.state_nodes and pin == "CLK":
                clock_pins[node] = cell
        network = set()
        stack = list(clock_pins)
        fanins = model.builder.fanins
        while stack:
            node = stack.pop()
            if node in network:
                continue
            network.add(node)
            stack.extend(fanins[node])
        fanout_start = self.circuit.fanout_start
        fanout = self.circuit.fanout
        position = {}
        for chain_index, chain in enumerate(self.chains):
            for index, cell in enumerate(chain):
                position[cell] = (chain_index, index)
        state_index = {cell: index for index, cell in enumerate(self.engine.scan_cells)}
        entries, overrides, owners = [], [], []
        for fault in faults:
            seen = set(site for site in fault.sites if site in network)
            stack = list(seen)
            reached = {}
            while stack:
                node = stack.pop()
                if node in clock_pins:
                    cell = clock_pins[node]
                    chain_index, index = position[cell]
                    if index >= reached.get(chain_index, (-1, None))[0]:
                        reached[chain_index] = (index, cell)
                for item in fanout[fanout_start[node]:fanout_start[node + 1]].tolist():
                    if item in network and item not in seen:
                        seen.add(item)
                        stack.append(item)
            for chain_index, (_, cell) in sorted(reached.items()):
                for value in (0, 1):
                    entries.append(fault)
                    overrides.append((state_index[cell], value))
                    owners.append((fault.index, chain_index))
        if not entries:
            return 0
        detect = self.engine.shift_faults(vectors, entries, overrides)
        passed = {}
        for owner, cycle in zip(owners, detect.tolist()):
            passed.setdefault(owner, []).append(cycle >= 0)
        credited = 0
        for (index, _), results in sorted(passed.items()):
            fault = self.faults_by_index[index]
            if fault.status is None and len(results) == 2 and all(results):
                fault.status, fault.detail = "DT", "chain_test"
                credited += 1
        return credited

    def shift_candidates(self):
        # Faults that can act in shift: sites in the fan-in of a scan cell's scan, enable, clock
        # or clear pin, a latch, a clock gate's clock or test pin, or a scan output. A clock gate's
        # functional enable is not followed, since its test pin holds the gate open in shift.
        model = self.model
        start = []
        blocked = set()
        for (cell, pin, frame), node in model.pin_a.items():
            if cell.kind == "flop" and cell in model.state_nodes and pin in ("SCD", "SCE", "CLK", "RESET_B"):
                start.append(node)
            elif cell.kind == "latch":
                start.append(node)
            elif cell.kind == "clock_gate":
                if pin == cell.library.clock_gate_pins["enable"]:
                    blocked.add(node)
                else:
                    start.append(node)
        start += self.engine.scan_out_nodes
        cone = set()
        stack = list(start)
        fanins = model.builder.fanins
        while stack:
            node = stack.pop()
            if node in cone or node in blocked:
                continue
            cone.add(node)
            stack.extend(fanins[node])
        constant = self.shift_constants()
        candidates = []
        for fault in self.faults:
            if not any(site in cone for site in fault.sites):
                continue
            # a site that the good shift holds at the stuck value throughout cannot act
            if all(constant.get(site) == fault.stuck for site in fault.sites):
                continue
            candidates.append(fault)
        return candidates

    def shift_constants(self):
        # Nodes that shift mode holds at one value whatever the scan cells and scan inputs
        # hold: one three-valued evaluation with the state and the scan inputs unknown.
        one = numpy.zeros(self.circuit.count, dtype=numpy.uint64)
        zero = numpy.zeros(self.circuit.count, dtype=numpy.uint64)
        for (port, frame), node in self.model.input_nodes.items():
            if port in procedures.CLOCKS:
                value = 1 if frame == "B" else 0
            elif port in procedures.SHIFT_VALUES:
                value = procedures.SHIFT_VALUES[port]
            else:
                continue
            one[node] = numpy.uint64(value)
            zero[node] = numpy.uint64(1 - value)
        self.circuit.simulate(one, zero)
        constant = {}
        for node in numpy.nonzero((one | zero) & numpy.uint64(1))[0].tolist():
            constant[node] = int(one[node] & numpy.uint64(1))
        return constant

    # CAPTURE PATTERNS
    def random_patterns(self, count):
        states = self.rng.integers(0, 2, (count, len(self.engine.scan_cells)), dtype=numpy.uint8)
        inputs = self.rng.integers(0, 2, (count, len(procedures.CAPTURE_PI)), dtype=numpy.uint8)
        # Reset is held off in most patterns, since a cleared chip observes little.
        inputs[:, 0] = (self.rng.integers(0, 16, count) != 0).astype(numpy.uint8)
        clocks = (self.rng.integers(0, 4, count) != 0).astype(numpy.uint8)
        return Patterns(states, inputs, clocks)

    def active(self):
        return numpy.array([fault.status is None for fault in self.faults], dtype=numpy.uint8)

    def credit(self, detect, first_pattern):
        found = 0
        for index in numpy.nonzero(detect)[0].tolist():
            fault = self.faults[index]
            if fault.status is None:
                word = int(detect[index])
                fault.status, fault.detail = "DT", first_pattern + ((word & -word).bit_length() - 1)
                found += 1
        return found

    def random_phase(self):
        start = time.time()
        self.patterns = []
        for block in range(self.arguments.random_blocks):
            patterns = self.random_patterns(64)
            active = self.active()
            remaining = int(active.sum())
            detect = self.engine.fault_simulate(patterns, active)
            found = self.credit(detect, len(self.patterns) * 64)
            self.patterns.append(patterns)
            if found < max(1, remaining * self.arguments.random_stop):
                break
        self.timed("random patterns", start)
        log(f"random: {len(self.patterns) * 64} patterns, {self.count('DT')} faults detected, "
            f"{int(self.active().sum())} left")

    def count(self, status):
        return sum(fault.status == status for fault in self.faults)

    def deterministic_phase(self):
        # SAT runs in worker processes on chunks of the remaining faults, in fault order. The
        # results are then taken in that order, so the set does not depend on the worker count.
        start = time.time()
        global WORKER
        generator = Generator(self.model, self.engine, self.arguments.conflicts)
        self.generator = generator
        WORKER = self
        pending = []
        self.unsat = []
        attempts = 0
        chunk = 1024
        remaining = [fault for fault in self.faults if fault.status is None]
        with multiprocessing.get_context("fork").Pool(self.arguments.threads) as pool:
            for first in range(0, len(remaining), chunk):
                batch = [fault for fault in remaining[first:first + chunk] if fault.status is None]
                results = pool.map(solve_one, [fault.index for fault in batch], chunksize=8)
                attempts += len(batch)
                for fault, (result, assignment) in zip(batch, results):
                    if result == "sat":
                        if fault.status is None:
                            pending.append((fault, assignment))
                        if len(pending) == 64:
                            self.apply(pending)
                            pending = []
                    elif result == "limit":
                        fault.status, fault.detail = "AB", "limit"
                    else:
                        fault.status = "proof"
                        fault.detail = result
                        self.unsat.append(fault)
                log(f"  {attempts} tried, {self.count('DT')} detected, {time.time() - start:.0f} s")
            if pending:
                self.apply(pending)
            self.timed("deterministic patterns", start)
            log(f"deterministic: {attempts} faults tried, {self.count('DT')} detected in all, "
                f"{len(self.unsat)} without a test in the capture frame, {self.count('AB')} over the limit")
            start = time.time()
            shift = [fault for fault in self.unsat if fault.index in self.chain_candidates]
            proofs = [fault for fault in self.unsat if fault.index not in self.chain_candidates]
            for fault in shift:
                # a fault that acts in shift has no proof from the capture frame alone
                fault.status, fault.detail = "ND", "shift"
            results = pool.map(classify_one, [fault.index for fault in proofs], chunksize=8)
            for fault, (status, detail) in zip(proofs, results):
                fault.status, fault.detail = status, detail
            self.timed("classification", start)

    def apply(self, pending):
        count = len(pending)
        patterns = self.random_patterns(count)
        for row, (fault, assignment) in enumerate(pending):
            for index, value in assignment["state"].items():
                patterns.states[row, index] = value
            for port, value in assignment["ports"].items():
                patterns.inputs[row, procedures.CAPTURE_PI.index(port)] = value
            if assignment["pulse"] is not None:
                patterns.clocks[row] = assignment["pulse"]
        detect = self.engine.fault_simulate(patterns, self.active())
        base = sum(len(block) for block in self.patterns)
        self.credit(detect, base)
        self.patterns.append(patterns)
        for fault, _ in pending:
            if fault.status is None:
                fault.status, fault.detail = "AB", "simulation"

    def shift_rule(self):
        # The capture frame takes the load as written. A fault that can act in shift and that
        # the chain test does not show may change the load, so no capture pattern is credited.
        moved = 0
        for fault in self.faults:
            if fault.index in self.chain_candidates and fault.status == "DT" and fault.detail != "chain_test":
                fault.status, fault.detail = "ND", "shift"
                moved += 1
        self.shift_moved = moved
        log(f"shift rule: {moved} faults detected in capture but acting in shift and not shown by the chain test")

    # COMPACTION
    def compact(self):
        start = time.time()
        states = numpy.concatenate([block.states for block in self.patterns])
        inputs = numpy.concatenate([block.inputs for block in self.patterns])
        clocks = numpy.concatenate([block.clocks for block in self.patterns])
        everything = Patterns(states, inputs, clocks)
        before = len(everything)
        target = numpy.array([fault.status == "DT" and fault.detail != "chain_test" for fault in self.faults],
                             dtype=numpy.uint8)
        keep = numpy.zeros(before, dtype=bool)
        for stop in range(before, 0, -64):
            first = max(0, stop - 64)
            block = Patterns(states[first:stop], inputs[first:stop], clocks[first:stop])
            detect = self.engine.fault_simulate(block, target)
            for index in numpy.nonzero(detect)[0].tolist():
                keep[first + int(detect[index]).bit_length() - 1] = True
                target[index] = 0
        if target.any():
            sys.exit(f"atpg: {int(target.sum())} detected faults lost in compaction")
        order = numpy.nonzero(keep)[0]
        self.final = Patterns(states[order], inputs[order], clocks[order])
        self.generated = before
        self.timed("compaction", start)
        log(f"compaction: {before} patterns to {len(self.final)}")

    def grade(self):
        # Final forward simulation: the first pattern of the set that detects each fault.
        start = time.time()
        target = numpy.array([fault.status == "DT" and fault.detail != "chain_test" for fault in self.faults],
                             dtype=numpy.uint8)
        first = {}
        for begin in range(0, len(self.final), 64):
            detect = self.engine.fault_simulate(self.final.block(begin), target)
            for index in numpy.nonzero(detect)[0].tolist():
                word = int(detect[index])
                first[index] = begin + (word & -word).bit_length()
                target[index] = 0
        if target.any():
            sys.exit(f"atpg: {int(target.sum())} faults credited to capture are not detected by the final set")
        for index, pattern in first.items():
            self.faults[index].detail = f"pattern:{pattern}"
        for fault in self.fault_list.faults:
            representative = self.faults_by_index[fault.representative]
            fault.status, fault.detail = representative.status, representative.detail
        self.timed("grading", start)

    def run(self):
        total = time.time()
        self.read()
        self.faults_by_index = {fault.index: fault for fault in self.faults}
        self.chain_test()
        self.random_phase()
        self.deterministic_phase()
        self.shift_rule()
        self.compact()
        self.grade()
        start = time.time()
        self.unload = self.expected()
        self.serial_check()
        path = self.out / "yambol_rx.stil"
        stil.write(path, self)
        self.timed("pattern file", start)
        self.times["total"] = round(time.time() - total, 1)
        stil.write_faults(self.out / "faults.txt", self)
        summary = stil.summary(self)
        (self.out / "summary.json").write_text(json.dumps(summary, indent=2) + "\n")
        stil.report(self.out / "report.txt", summary)
        print((self.out / "report.txt").read_text(), end="")
        return summary

    def expected(self):
        cells = []
        strobes = []
        for begin in range(0, len(self.final), 64):
            block_cells, block_strobe = self.engine.expected(self.final.block(begin))
            cells.append(block_cells)
            strobes.append(block_strobe)
        return numpy.concatenate(cells), numpy.concatenate(strobes)

    def serial_check(self):
        # The first patterns of the file, run as vectors through the shift frames of the model,
        # must unload what the capture frame predicts.
        count = min(3, len(self.final))
        vectors = stil.vectors(self, count)
        seen, _ = self.engine.shift_good(vectors)
        _, _, expected = self.engine.shift_steps(vectors)
        compared = expected != 2
        wrong = int((compared & (seen != expected)).sum())
        if wrong:
            sys.exit(f"atpg: {wrong} of {int(compared.sum())} bits differ between the vectors and the capture frame")
        self.serial = {"patterns": count, "bits": int(compared.sum())}
        log(f"self-check: {count} patterns as vectors, {int(compared.sum())} bits agree with the capture frame")


WORKER = None


def solve_one(index):
    # A wide cone is first tried against its nearest observation points. Where that finds no
    # test, a fault whose site cannot leave the stuck value needs no wider search.
    fault = WORKER.faults_by_index[index]
    generator = WORKER.generator
    result = generator.solve(fault, limit_observe=WORKER.arguments.observe_limit)
    if result[0] != "limit":
        return result
    if generator.excitable(fault) is False:
        return "tied", None
    return generator.solve(fault, limit_observe=WORKER.arguments.observe_limit * 16)


def classify_one(index):
    return WORKER.generator.classify(WORKER.faults_by_index[index])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1450)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--conflicts", type=int, default=20000)
    parser.add_argument("--observe-limit", type=int, default=64)
    parser.add_argument("--random-blocks", type=int, default=64)
    parser.add_argument("--random-stop", type=float, default=0.0005)
    arguments = parser.parse_args()
    Run(arguments).run()


if __name__ == "__main__":
    main()

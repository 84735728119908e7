#!/usr/bin/env python3
import argparse
import math
import os
import random
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import stil as stil_reader
from netlist_faults import CheckError, Netlist, read_directions

KIT = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref"
CELL_LIBERTY = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = ["RM_IHPSG13_1P_256x32_c2_bm_bist.v", "RM_IHPSG13_1P_256x16_c2_bm_bist.v",
               "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
HERE = Path(__file__).resolve().parent
PROJECT = HERE.parent.parent

PROCESSES = 8
FAULT_SHARDS = 8
SERIAL_SEED = 1450
FAULT_SEED = 4799
DT_DRAW = 200
UD_DRAW = 20
IN_ORDER = 10
DRAWN = 10
DETAILS = 20
TIMEOUT = 1800

# Same order as the vector lines of atpg_tb.v.
INPUTS = ["core_clk", "adc_clk", "rst_n", "scan_en", "test_mode", "trst_n", "tck", "tms", "tdi",
          "spi_sclk", "spi_cs_n", "spi_mosi"] + [f"adc_d[{bit}]" for bit in range(16)]
OUTPUTS = [f"out_d[{bit}]" for bit in range(8)] + ["out_clk", "out_valid", "out_sof", "out_eof", "tdo",
                                                    "spi_miso", "irq", "burst"]
CLOCKS = ["core_clk", "adc_clk"]
ORDER = INPUTS + OUTPUTS
LOAD = "load_unload"
CAPTURES = ("capture_core_clk", "capture_adc_clk")


# WAVEFORMS

def level_changes(events):
    changes = []
    level = None
    for at, event in events:
        if event == "P":
            continue
        if event not in "DU":
            raise CheckError(f"input event {event} is not supported")
        value = 1 if event == "U" else 0
        if changes and changes[-1][0] == at:
            changes.pop()
            level = changes[-1][1] if changes else None
        if value != level:
            changes.append((at, value))
            level = value
    return changes


def read_timing(stil):
    """Translates every WFC into the testbench's terms and finds the five times."""
    if list(stil.waveforms) != ["tester"]:
        raise CheckError(f"waveform tables {list(stil.waveforms)}, expected only 'tester'")
    table = stil.waveforms["tester"]
    times = {"rise": set(), "fall": set(), "apply": set(), "strobe": set(), "clock_low": set()}
    translate = {}
    for (signal, wfc), events in table.items():
        if stil.signals[signal] == "Out":
            compares = [(at, event) for at, event in events if event in "LH"]
            others = [event for _at, event in events if event not in "LHXx"]
            if others or len(compares) > 1:
                raise CheckError(f"output WFC {wfc} of {signal} has events {events}")
            if compares:
                times["strobe"].add(compares[0][0])
                translate[(signal, wfc)] = compares[0][1]
            else:
                translate[(signal, wfc)] = "X"
            continue
        changes = level_changes(events)
        if signal in CLOCKS:
            if changes and changes[0] == (0.0, 0) and len(changes) == 3:
                changes = changes[1:]
            if len(changes) == 1 and changes[0][1] == 0:
                times["clock_low"].add(changes[0][0])
                translate[(signal, wfc)] = "0"
            elif len(changes) == 2 and changes[0][1] == 1 and changes[1][1] == 0:
                times["rise"].add(changes[0][0])
                times["fall"].add(changes[1][0])
                translate[(signal, wfc)] = "P"
            else:
                raise CheckError(f"clock WFC {wfc} of {signal} is neither low nor one pulse: {events}")
        else:
            if len(changes) != 1:
                raise CheckError(f"input WFC {wfc} of {signal} is not one level: {events}")
            times["apply"].add(changes[0][0])
            translate[(signal, wfc)] = str(changes[0][1])
    for name in ("rise", "fall", "apply", "strobe"):
        if len(times[name]) != 1:
            raise CheckError(f"the file has {len(times[name])} different {name} times: {sorted(times[name])}")
    timing = {name: next(iter(times[name])) for name in ("rise", "fall", "apply", "strobe")}
    timing["period"] = stil.period
    if times["clock_low"] - {0.0, timing["rise"]}:
        raise CheckError(f"a clock is driven low at {sorted(times['clock_low'])}, not at the period start")
    if not 0 <= timing["rise"] < timing["apply"] < timing["fall"] < timing["strobe"] < timing["period"]:
        raise CheckError(f"timing {timing} is not rise, apply, fall, strobe in that order within the period")
    return timing, translate


# PATTERN STRUCTURE

class Patterns:
    def __init__(self, stil, translate, netlist):
        self.stil = stil
        self.translate = [{wfc: translate[(signal, wfc)] for (name, wfc) in translate if name == signal}
                          for signal in ORDER]
        labels = [pattern.label for pattern in stil.patterns]
        count = len(labels) - 3
        expected = ["setup", "pattern 0", "flush unload"] + [f"pattern {number}" for number in range(1, count)] + ["unload"]
        if count < 2 or labels != expected:
            raise CheckError(f"pattern labels {labels[:4]} ... {labels[-2:]} are not setup, pattern 0, "
                             "flush unload, pattern 1 .. N, unload")
        flush = stil.patterns[2]
        if [call.procedure for call in flush.calls] != [LOAD]:
            raise CheckError("the flush unload block is not one load_unload call")
        self.flush_unload = flush.calls[0]
        setup = stil.patterns[0]
        if any(call.procedure is not None for call in setup.calls):
            raise CheckError("the setup block holds a call")
        self.setup = [vector for call in setup.calls for vector in call.vectors]
        self.loads = []
        self.captures = [None]
        for number, pattern in enumerate(stil.patterns[1:2] + stil.patterns[3:-1]):
            procedures = [call.procedure for call in pattern.calls]
            if number == 0 and procedures != [LOAD]:
                raise CheckError(f"pattern 0 calls {procedures}, not {LOAD} only")
            if number > 0 and (len(procedures) != 2 or procedures[0] != LOAD or procedures[1] not in CAPTURES):
                raise CheckError(f"pattern {number} calls {procedures}")
            self.loads.append(pattern.calls[0])
            if number > 0:
                self.captures.append(pattern.calls[1])
        final = stil.patterns[-1]
        if [call.procedure for call in final.calls] != [LOAD]:
            raise CheckError("the unload block is not one load_unload call")
        self.loads.append(final.calls[0])
        self.count = count
        self.read_chains(netlist)

    def read_chains(self, netlist):
        chains = self.stil.chains
        if [chain.name for chain in chains] != [f"chain{number}" for number in range(8)]:
            raise CheckError(f"scan chains {[chain.name for chain in chains]}, not chain0 .. chain7")
        self.cells = []
        seen = set()
        for number, chain in enumerate(chains):
            if (chain.scan_in, chain.scan_out, chain.scan_enable) != (f"adc_d[{number}]", f"out_d[{number}]", "scan_en"):
                raise CheckError(f"{chain.name} runs {chain.scan_in} to {chain.scan_out} enabled by {chain.scan_enable}")
            chain.head = 0
            for position, name in enumerate(chain.cells):
                if name in seen:
                    raise CheckError(f"scan cell {name} is listed twice")
                seen.add(name)
                master = netlist.masters.get(name)
                if master is None:
                    raise CheckError(f"scan cell {name} of {chain.name} is not an instance of the netlist")
                if not master.startswith("sg13g2_sdf"):
                    raise CheckError(f"scan cell {name} of {chain.name} is a {master}, not a scan flop")
                # Yosys names a falling-edge flop $_DFF_N..., so the name tells the clock edge.
                if "$_DFF_N" in name:
                    if position != 0:
                        raise CheckError(f"falling-edge flop {name} sits at {position} of {chain.name}, not at its head")
                    chain.head = 1
                self.cells.append((number, position, name))
        self.scan_flops = sum(master.startswith("sg13g2_sdf") for master in netlist.masters.values())

    def wfcs(self, call, name):
        data = call.parameters.get(name)
        if data is None:
            raise CheckError(f"call of {call.procedure} at line {call.line} has no {name} string")
        return data

    def load_values(self, number):
        """Cell values that the load of a pattern leaves, by the mapping rule."""
        call = self.loads[number]
        lengths = {len(self.wfcs(call, f"adc_d[{chain}]")) for chain in range(8)}
        lengths |= {len(self.wfcs(call, f"out_d[{chain}]")) for chain in range(8)}
        if len(lengths) != 1:
            raise CheckError(f"load_unload at line {call.line} has strings of lengths {sorted(lengths)}")
        shifts = lengths.pop() - 1
        values = []
        for chain in self.stil.chains:
            index = int(chain.name[5:])
            data = self.wfcs(call, f"adc_d[{index}]")
            cells = ["?"] * len(chain.cells)
            for k in range(1, len(data) + 1):
                j = shifts + chain.head - k
                if 0 <= j < len(chain.cells):
                    cells[j] = self.translate[ORDER.index(f"adc_d[{index}]")][data[k - 1]]
            if "?" in cells:
                raise CheckError(f"load at line {call.line} leaves cells of {chain.name} unset")
            values.extend(cells)
        return "".join(values)

    def unload_values(self, number):
        """Expected cell states after the capture of a pattern, from the next load_unload."""
        call = self.loads[number + 1]
        values = []
        for chain in self.stil.chains:
            index = int(chain.name[5:])
            column = ORDER.index(f"out_d[{index}]")
            data = self.wfcs(call, f"out_d[{index}]")
            size = len(chain.cells)
            expected = [self.translate[column][wfc] for wfc in data]
            if any(bit != "X" for bit in expected[size:]):
                raise CheckError(f"unload at line {call.line} compares out_d[{index}] past its {size} cells")
            values.extend(expected[size - position - 1] for position in range(size))
        return "".join(values)

    def line(self, vector, compare=True, clocks=True):
        """One vector in the testbench's characters."""
        inputs = "".join(self.translate[column][vector[column]] for column in range(len(INPUTS)))
        if not clocks:
            inputs = "00" + inputs[2:]
        if compare:
            outputs = "".join(self.translate[len(INPUTS) + column][vector[len(INPUTS) + column]]
                              for column in range(len(OUTPUTS)))
        else:
            outputs = "X" * len(OUTPUTS)
        return inputs + " " + outputs


# STIMULUS FILES

class Stimulus:
    def __init__(self, path):
        self.path = path
        self.lines = []
        self.places = {}
        self.vectors = 0

    def vector(self, text, place):
        self.lines.append(f"v {self.vectors} {text}")
        self.places[self.vectors] = place
        self.vectors += 1

    def call(self, patterns, call, label, compare=True):
        for index, vector in enumerate(call.vectors):
            self.vector(patterns.line(vector, compare), f"{label} {call.procedure or 'vectors'} vector {index + 1}")

    def setup(self, patterns):
        for index, vector in enumerate(patterns.setup):
            self.vector(patterns.line(vector), f"setup vector {index + 1}")

    def write(self):
        self.lines.append("e")
        Path(self.path).write_text("\n".join(self.lines) + "\n")


def fresh_call(patterns, machine, call):
    return machine.call(call.procedure, call.parameters, call.line)


def serial_sequence(patterns, stimulus, numbers):
    """Own load with compares off, capture, then the next load with compares on."""
    machine = stil_reader.Machine(patterns.stil, ORDER)
    machine.table = "tester"
    stimulus.setup(patterns)
    for number in numbers:
        load = fresh_call(patterns, machine, patterns.loads[number])
        stimulus.call(patterns, load, f"pattern {number}", compare=False)
        capture = fresh_call(patterns, machine, patterns.captures[number])
        stimulus.call(patterns, capture, f"pattern {number}")
        after = fresh_call(patterns, machine, patterns.loads[number + 1])
        label = "unload" if number + 1 == patterns.count else f"pattern {number + 1}"
        stimulus.call(patterns, after, label)


def serial_main(patterns, path, last):
    stimulus = Stimulus(path)
    stimulus.setup(patterns)
    for number in range(last + 1):
        stimulus.call(patterns, patterns.loads[number], f"pattern {number}")
        if number == 0:
            stimulus.call(patterns, patterns.flush_unload, "flush unload")
        else:
            stimulus.call(patterns, patterns.captures[number], f"pattern {number}")
    label = "unload" if last + 1 == patterns.count else f"pattern {last + 1}"
    stimulus.call(patterns, patterns.loads[last + 1], label)
    stimulus.write()
    return stimulus


def parallel(patterns, path, numbers):
    """Deposit, capture and compare for each pattern; the cell words go to three memory files."""
    stimulus = Stimulus(path)
    stimulus.patterns = len(numbers)
    stimulus.memory = Path(path).with_suffix("")
    loads, expects, cares = [], [], []
    stimulus.setup(patterns)
    for slot, number in enumerate(numbers):
        load = patterns.loads[number]
        stimulus.vector(patterns.line(load.vectors[-1], compare=False, clocks=False),
                        f"pattern {number} state before capture")
        stimulus.lines.append(f"d {slot}")
        stimulus.call(patterns, patterns.captures[number], f"pattern {number}")
        expected = patterns.unload_values(number)
        stimulus.lines.append(f"c {number} {slot} {len(expected) - expected.count('X')}")
        # $readmemb puts the first character in the highest bit, so cell 0 goes last.
        loads.append(patterns.load_values(number)[::-1])
        expects.append("".join("1" if bit == "H" else "0" for bit in reversed(expected)))
        cares.append("".join("0" if bit == "X" else "1" for bit in reversed(expected)))
    for name, words in (("load", loads), ("expect", expects), ("care", cares)):
        Path(f"{stimulus.memory}_{name}.mem").write_text("\n".join(words) + "\n")
    stimulus.write()
    return stimulus


# RUNS

def run(command, log, timeout=TIMEOUT, cwd=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            return f"timed out after {timeout} s"
        except OSError as error:
            return str(error)
    return None if result.returncode == 0 else f"exit {result.returncode}"


def simulate(binary, arguments, result, log):
    Path(result).unlink(missing_ok=True)
    error = run(["vvp", "-n", str(binary), f"+result={result}"] + arguments, log)
    if error:
        return None, f"{error}, see {log}"
    if not Path(result).exists():
        return None, f"no result file, see {log}"
    lines = Path(result).read_text().splitlines()
    if not lines or lines[-1] != "end" or any(line.startswith("error") for line in lines):
        return None, f"the run did not finish: {(lines or ['empty'])[-1]}"
    return lines, None


def read_summary(lines):
    summary = [line.split() for line in lines if line.startswith("summary")]
    if len(summary) != 1:
        raise CheckError("no summary line")
    fields = summary[0]
    mismatches = [line.split() for line in lines if line.startswith("mismatch")]
    return int(fields[2]), int(fields[4]), int(fields[6]), mismatches


def describe(stimulus, cells, mismatch):
    _word, kind, identity, position, expected, got = mismatch
    if kind == "v":
        return f"{stimulus.places[int(identity)]} {OUTPUTS[int(position)]} expected {expected} got {got}"
    chain, place, name = cells[int(position)]
    return f"pattern {identity} chain {chain} cell {place} ({name}) expected {expected} got {got}"


def place_pattern(stimulus, kind, identity):
    if kind == "c":
        return int(identity)
    match = re.match(r"(pattern (\d+)|setup|flush unload|unload)", stimulus.places[int(identity)])
    return int(match.group(2)) if match.group(2) else match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stil", required=True)
    parser.add_argument("--faults", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain file of the scan stage, for the cross-check")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    started = time.time()
    verdicts = []
    times = []

    def verdict(passed, text):
        line = f"{'PASS' if passed else 'FAIL'} {text}"
        print(line, flush=True)
        verdicts.append(line)

    def finish():
        (out / "summary.txt").write_text("\n".join(verdicts) + "\n")
        times.append(f"total {time.time() - started:.0f} s")
        (out / "times.txt").write_text("\n".join(times) + "\n")
        sys.exit(0 if verdicts and all(line.startswith("PASS") for line in verdicts) else 1)

    # READ
    try:
        for path in (arguments.stil, arguments.faults, arguments.netlist, arguments.chains):
            if not Path(path).is_file():
                raise CheckError(f"{path} is missing")
        netlist = Netlist(arguments.netlist)
        ports = netlist.ports()
        if ports != set(ORDER):
            raise CheckError(f"netlist ports differ from the testbench: {sorted(ports ^ set(ORDER))[:6]}")
        stil = stil_reader.read(arguments.stil, ORDER)
        timing, translate = read_timing(stil)
        patterns = Patterns(stil, translate, netlist)
        cross_check(patterns, arguments.chains)
    except (CheckError, stil_reader.StilError) as error:
        verdict(False, f"read: {error}")
        finish()
    verdict(True, f"read: {patterns.count - 1} capture patterns, {len(patterns.cells)} scan cells in 8 chains "
                  f"agree with the scan stage's chain file, {patterns.scan_flops - len(patterns.cells)} scan flops "
                  f"of the netlist outside the chains")
    times.append(f"read {time.time() - started:.0f} s")

    # MODELS
    cells = out / "cells.v"
    error = run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {CELL_LIBERTY}; write_verilog -noattr {cells}"],
                out / "cells.log", 300)
    if error:
        verdict(False, f"models: yosys {error}, see {out / 'cells.log'}")
        finish()
    (out / "cells.vh").write_text(cell_tasks(patterns.cells))
    library = [HERE / "atpg_tb.v", PROJECT / "scripts/scan_cells.v", cells, KIT / "sg13g2_io/verilog/sg13g2_io.v"]
    library += [KIT / "sg13g2_sram/verilog" / name for name in SRAM_MODELS]

    # FAULT DRAW AND INJECTION NETLIST
    try:
        faults = read_faults(arguments.faults)
        drawn = draw_faults(faults)
        directions = read_directions(library[1:])
        injected = netlist.inject([(fault["site"], fault["value"]) for fault in drawn], directions,
                                  out / "netlist_faults.v")
    except CheckError as error:
        verdict(False, f"faults: {error}")
        drawn = None

    compiles = [("good", Path(arguments.netlist).resolve(), [])]
    if drawn is not None:
        compiles.append(("faults", out / "netlist_faults.v", ["-DFAULTS"]))
    binaries = {}
    with ThreadPoolExecutor(PROCESSES) as pool:
        jobs = {name: pool.submit(run, ["iverilog", "-g2005", "-o", str(out / f"{name}.vvp"), "-s", "atpg_tb",
                                        "-I", str(out), f"-Patpg_tb.CELLS={len(patterns.cells)}",
                                        f"-Patpg_tb.SLOTS={max(patterns.count - 1, 1)}"] + flags +
                                  [str(source) for source in library] + [str(source)],
                                  out / f"compile_{name}.log")
                for name, source, flags in compiles}
        for name, job in jobs.items():
            error = job.result()
            if error:
                verdict(False, f"compile {name}: iverilog {error}, see {out / f'compile_{name}.log'}")
                finish()
            binaries[name] = out / f"{name}.vvp"
    times.append(f"models and compile {time.time() - started:.0f} s")

    # STIMULUS
    timing_arguments = [f"+{name}={round(timing[name] * 1000)}" for name in ("period", "rise", "fall", "apply", "strobe")]
    captures = list(range(1, patterns.count))
    last = min(IN_ORDER, patterns.count - 1)
    rest = [number for number in captures if number > last]
    generator = random.Random(SERIAL_SEED)
    picked = sorted(generator.sample(rest, min(DRAWN, len(rest))))
    serial_files = [serial_main(patterns, out / "serial_main.txt", last)]
    halves = [picked[:len(picked) // 2], picked[len(picked) // 2:]]
    for index, numbers in enumerate(halves):
        if numbers:
            stimulus = Stimulus(out / f"serial_drawn_{index}.txt")
            serial_sequence(patterns, stimulus, numbers)
            stimulus.write()
            serial_files.append(stimulus)
    parallel_file = parallel(patterns, out / "parallel.txt", captures)
    chain_test = Stimulus(out / "chain_test.txt")
    chain_test.setup(patterns)
    chain_test.call(patterns, patterns.loads[0], "pattern 0")
    chain_test.call(patterns, patterns.flush_unload, "flush unload")
    chain_test.write()
    bad = make_bad_file(arguments.stil, netlist, patterns, out)
    if bad is not None:
        bad_serial = serial_main(bad["patterns"], out / "bad_serial.txt", 1)
        bad_parallel = parallel(bad["patterns"], out / "bad_parallel.txt", [1])
    times.append(f"stimulus {time.time() - started:.0f} s")

    # SIMULATION
    # The fault shards are queued last, so that the good runs finish early and the shards fill the gaps.
    with ThreadPoolExecutor(PROCESSES) as pool:
        serial_jobs = [pool.submit(simulate, binaries["good"], timing_arguments + [f"+stimulus={stimulus.path}"],
                                   out / f"{Path(stimulus.path).stem}.result", out / f"{Path(stimulus.path).stem}.log")
                       for stimulus in serial_files]
        parallel_job = pool.submit(simulate, binaries["good"], timing_arguments + [f"+stimulus={parallel_file.path}",
                                                                                f"+memory={parallel_file.memory}"],
                                   out / "parallel.result", out / "parallel.log")
        bad_jobs = []
        if bad is not None:
            bad_jobs = [pool.submit(simulate, binaries["good"], timing_arguments + [f"+stimulus={stimulus.path}"] +
                                    ([f"+memory={stimulus.memory}"] if hasattr(stimulus, "memory") else []),
                                    out / f"{Path(stimulus.path).stem}.result", out / f"{Path(stimulus.path).stem}.log")
                        for stimulus in (bad_serial, bad_parallel)]
        fault_jobs = []
        if drawn is not None:
            fault_jobs = submit_faults(pool, binaries["faults"], timing_arguments, drawn, chain_test,
                                       parallel_file, out)

        # SERIAL
        totals = [0, 0, 0]
        details = []
        failure = None
        for stimulus, job in zip(serial_files, serial_jobs):
            lines, error = job.result()
            if error:
                failure = f"{Path(stimulus.path).name}: {error}"
                continue
            vectors, compared, mismatches, listed = read_summary(lines)
            if vectors != stimulus.vectors:
                failure = f"{Path(stimulus.path).name}: {vectors} of {stimulus.vectors} vectors run"
            totals = [totals[0] + vectors, totals[1] + compared, totals[2] + mismatches]
            details += [describe(stimulus, patterns.cells, mismatch) for mismatch in listed]
        write_details(out / "serial_mismatches.txt", details)
        text = (f"serial: {totals[0]} vectors, {totals[1]} bits compared, {totals[2]} mismatches "
                f"(setup, chain test, patterns 1 to {last} and drawn patterns {' '.join(map(str, picked))})")
        verdict(failure is None and totals[2] == 0 and totals[1] > 0, text + (f", {failure}" if failure else ""))
        for line in details[:5]:
            print(f"  {line}")

        # PARALLEL
        lines, error = parallel_job.result()
        if error:
            verdict(False, f"parallel: {error}")
        else:
            vectors, compared, mismatches, listed = read_summary(lines)
            details = [describe(parallel_file, patterns.cells, mismatch) for mismatch in listed]
            write_details(out / "parallel_mismatches.txt", details)
            verdict(mismatches == 0 and compared > 0 and vectors == parallel_file.vectors,
                    f"parallel: {len(captures)} patterns, {compared} bits compared, {mismatches} mismatches")
            for line in details[:5]:
                print(f"  {line}")
        times.append(f"serial and parallel {time.time() - started:.0f} s")

        # FAULTS
        if drawn is not None:
            fault_verdict(verdict, fault_jobs, drawn, chain_test, parallel_file, patterns, out)
        times.append(f"faults {time.time() - started:.0f} s")

        # BAD INPUT
        if bad is None:
            verdict(False, "bad input: no L/H bit of a capture unload to flip")
        else:
            bad_verdict(verdict, bad, bad_jobs, bad_serial, bad_parallel, patterns)
    finish()


def cross_check(patterns, path):
    """The ScanCells lists must match the scan stage's chain file, cell for cell."""
    chains = []
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "chain":
            chains.append([])
        elif fields[0].isdigit():
            chains[-1].append(fields[1].replace("\\", ""))
    if len(chains) != 8:
        raise CheckError(f"chain file holds {len(chains)} chains")
    for number, (chain, listed) in enumerate(zip(patterns.stil.chains, chains)):
        if chain.cells != listed:
            differ = next((index for index, (one, other) in enumerate(zip(chain.cells, listed)) if one != other),
                          min(len(chain.cells), len(listed)))
            raise CheckError(f"chain {number} differs from the chain file at cell {differ}")


def cell_tasks(cells):
    def reference(name):
        simple = re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name)
        return f"u_chip.{name}.IQ" if simple else f"u_chip.\\{name} .IQ"

    deposit = [f"    {reference(name)} = load_word[{index}];" for index, (_chain, _place, name) in enumerate(cells)]
    # One concatenation, highest cell first, since a bit-by-bit write copies the whole word each time.
    sample = ",\n".join(f"      {reference(name)}" for _chain, _place, name in reversed(cells))
    return ("task deposit_cells;\n  begin\n" + "\n".join(deposit) + "\n  end\nendtask\n\n"
            "task sample_cells;\n  begin\n    state_word = {\n" + sample + "};\n  end\nendtask\n")


def write_details(path, details):
    Path(path).write_text("".join(f"{line}\n" for line in details))


# FAULTS

def read_faults(path):
    faults = []
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 4 or "/" not in fields[0] or fields[1] not in ("sa0", "sa1") or \
                fields[2] not in ("DT", "UD", "AU", "AB", "ND"):
            raise CheckError(f"fault file line {number} cannot be read: {line.strip()!r}")
        if fields[2] == "DT" and not (fields[3] == "chain_test" or re.fullmatch(r"pattern:\d+", fields[3])):
            raise CheckError(f"fault file line {number}: DT detail {fields[3]!r}")
        faults.append({"site": fields[0], "stuck": fields[1], "value": int(fields[1][2]), "class": fields[2],
                       "detail": fields[3], "line": number})
    if not faults:
        raise CheckError("fault file holds no faults")
    return faults


def draw_faults(faults):
    generator = random.Random(FAULT_SEED)
    detected = [fault for fault in faults if fault["class"] == "DT"]
    if len(detected) < DT_DRAW:
        raise CheckError(f"only {len(detected)} DT faults to draw {DT_DRAW} from")
    drawn = sorted(generator.sample(detected, DT_DRAW), key=lambda fault: fault["line"])
    kinds = sorted({fault["detail"] for fault in faults if fault["class"] == "UD"})
    for kind in kinds:
        members = [fault for fault in faults if fault["class"] == "UD" and fault["detail"] == kind]
        share = math.ceil(UD_DRAW / len(kinds))
        drawn += sorted(generator.sample(members, min(share, len(members))), key=lambda fault: fault["line"])
    for index, fault in enumerate(drawn):
        fault["index"] = index
    return drawn


def submit_faults(pool, binary, timing_arguments, drawn, chain_test, parallel_file, out):
    """Every drawn fault runs the files that can disprove its class, split over the shards."""
    runs = []
    for fault in drawn:
        if fault["class"] == "UD":
            runs += [(fault, chain_test), (fault, parallel_file)]
        elif fault["detail"] == "chain_test":
            runs.append((fault, chain_test))
        else:
            runs.append((fault, parallel_file))

    # Longest runs first onto the lightest shard. A parallel run costs about
    # five vectors a pattern and stops at the stated pattern if all goes well.
    def cost(item):
        fault, stimulus = item
        if stimulus is chain_test:
            return stimulus.vectors
        if fault["class"] == "UD":
            return 5 * parallel_file.patterns
        return 5 * int(fault["detail"].split(":")[1])

    shards = [[] for _ in range(FAULT_SHARDS)]
    loads = [0] * FAULT_SHARDS
    for item in sorted(runs, key=lambda item: (-cost(item), item[0]["index"])):
        lightest = loads.index(min(loads))
        shards[lightest].append(item)
        loads[lightest] += cost(item)
    jobs = []
    for shard, members in enumerate(shards):
        members.sort(key=lambda item: item[0]["index"])
        lines = [f"{fault['index']} {fault['value']} {stimulus.path}" for fault, stimulus in members]
        listing = out / f"faults_{shard}.list"
        listing.write_text("\n".join(lines) + "\n")
        jobs.append((members,
                     pool.submit(simulate, binary, timing_arguments + ["+stop", "+details=1", f"+faults={listing}",
                                                              f"+memory={parallel_file.memory}"],
                                 out / f"faults_{shard}.result", out / f"faults_{shard}.log")))
    return jobs


def fault_verdict(verdict, fault_jobs, drawn, chain_test, parallel_file, patterns, out):
    outcome = {}
    failure = None
    for runs, job in fault_jobs:
        lines, error = job.result()
        if error:
            failure = error
            continue
        results = [line.split() for line in lines if line.startswith("fault ")]
        if len(results) != len(runs):
            failure = f"{len(results)} fault results for {len(runs)} runs"
            continue
        for (fault, stimulus), fields in zip(runs, results):
            if int(fields[1]) != fault["index"]:
                failure = f"fault results out of order at fault {fields[1]}"
                continue
            mismatches = int(fields[7])
            first = place_pattern(stimulus, fields[9], fields[10]) if mismatches else None
            outcome.setdefault(fault["index"], []).append((stimulus, int(fields[3]), mismatches, first))
    rows = ["index\tsite\tstuck\tclass\tdetail\tresult\tfirst mismatch"]
    counts = {"detected": 0, "at stated": 0, "missed": 0, "ud clean": 0, "ud disproved": 0}
    problems = []
    for fault in drawn:
        results = outcome.get(fault["index"])
        if results is None or len(results) != (2 if fault["class"] == "UD" else 1):
            result, first = "not run", "-"
            problems.append(f"{fault['site']} {fault['stuck']} not run")
        elif fault["class"] == "UD":
            hits = [(stimulus, found) for stimulus, _vectors, mismatches, found in results if mismatches]
            if hits:
                result = "mismatch"
                first = "; ".join(f"{Path(stimulus.path).stem} pattern {found}" for stimulus, found in hits)
                counts["ud disproved"] += 1
                problems.append(f"UD {fault['detail']} {fault['site']} {fault['stuck']} gives a mismatch ({first})")
            else:
                result, first = "no mismatch", "-"
                counts["ud clean"] += 1
        else:
            _stimulus, _vectors, mismatches, found = results[0]
            if mismatches:
                counts["detected"] += 1
                result, first = "detected", f"pattern {found}"
                stated = 0 if fault["detail"] == "chain_test" else int(fault["detail"].split(":")[1])
                if found == stated or (stated == 0 and found == 1):
                    counts["at stated"] += 1
            else:
                counts["missed"] += 1
                result, first = "not detected", "-"
                problems.append(f"DT {fault['detail']} {fault['site']} {fault['stuck']} not detected")
        rows.append(f"{fault['index']}\t{fault['site']}\t{fault['stuck']}\t{fault['class']}\t{fault['detail']}\t"
                    f"{result}\t{first}")
    (out / "faults.tsv").write_text("\n".join(rows) + "\n")
    write_details(out / "fault_problems.txt", problems)
    dt = sum(fault["class"] == "DT" for fault in drawn)
    ud = len(drawn) - dt
    kinds = " ".join(f"{kind} {sum(f['class'] == 'UD' and f['detail'] == kind for f in drawn)}"
                     for kind in sorted({f["detail"] for f in drawn if f["class"] == "UD"}))
    chain = sum(fault["detail"] == "chain_test" for fault in drawn)
    text = (f"faults: {counts['detected']} of {dt} DT detected ({chain} by the chain test, "
            f"{counts['at stated']} first seen at the stated pattern), {counts['ud clean']} of {ud} UD without "
            f"mismatch ({kinds})")
    passed = failure is None and not problems and counts["detected"] == dt and counts["ud clean"] == ud
    verdict(passed, text + (f", {failure}" if failure else ""))
    for line in problems[:5]:
        print(f"  {line}")


# BAD INPUT

def make_bad_file(path, netlist, patterns, out):
    """Flips the first compared bit of out_d[3] in the unload of pattern 1."""
    call = patterns.loads[2]
    name = "out_d[3]"
    data = call.parameters[name]
    column = ORDER.index(name)
    position = next((k for k, wfc in enumerate(data) if patterns.translate[column][wfc] in "LH"), None)
    if position is None:
        return None
    text = open(path).read()
    label = re.search(r'"pattern 2"\s*:', text)
    start = text.index(f'"{name}"', label.end()) if label else -1
    if start < 0:
        return None
    cursor = text.index("=", start) + 1
    count = -1
    while True:
        if not text[cursor].isspace():
            count += 1
            if count == position:
                break
        cursor += 1
    flipped = {"L": "H", "H": "L"}[patterns.translate[column][text[cursor]]]
    wfc = next(wfc for wfc, meaning in patterns.translate[column].items() if meaning == flipped)
    bad_path = out / "bad.stil"
    bad_path.write_text(text[:cursor] + wfc + text[cursor + 1:])
    bad_stil = stil_reader.read(bad_path, ORDER)
    bad_patterns = Patterns(bad_stil, read_timing(bad_stil)[1], netlist)
    if bad_patterns.loads[2].parameters[name][position] == data[position]:
        raise CheckError("the bit flip did not reach the copy")
    chain = patterns.stil.chains[3]
    return {"patterns": bad_patterns, "vector": position + 1, "cell": len(chain.cells) - position - 1,
            "index": sum(len(other.cells) for other in patterns.stil.chains[:3]) + len(chain.cells) - position - 1}


def bad_verdict(verdict, bad, jobs, bad_serial, bad_parallel, patterns):
    seen = []
    for stimulus, job, kind in ((bad_serial, jobs[0], "v"), (bad_parallel, jobs[1], "c")):
        lines, error = job.result()
        if error:
            seen.append(f"{Path(stimulus.path).stem} {error}")
            continue
        _vectors, _compared, mismatches, listed = read_summary(lines)
        if kind == "v":
            expected = [m for m in listed if m[1] == "v" and OUTPUTS[int(m[3])] == "out_d[3]" and
                        stimulus.places[int(m[2])] == f"pattern 2 load_unload vector {bad['vector']}"]
        else:
            expected = [m for m in listed if m[1] == "c" and m[2] == "1" and int(m[3]) == bad["index"]]
        seen.append((Path(stimulus.path).stem, mismatches, len(expected)))
    passed = all(isinstance(entry, tuple) and entry[1] == 1 and entry[2] == 1 for entry in seen)
    text = ", ".join(f"{entry[0]} {entry[1]} mismatches" if isinstance(entry, tuple) else entry for entry in seen)
    verdict(passed, f"bad input: out_d[3] vector {bad['vector']} of the unload of pattern 1 flipped "
                    f"(chain 3 cell {bad['cell']}), {text}, each must be exactly that bit")


if __name__ == "__main__":
    main()

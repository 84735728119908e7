#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import subprocess
import sys
from pathlib import Path

from rst import rst_table

MODE = "func"
CORNERS = {"slow": "slow_1p08V_125C", "typical": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
BOARD_CORNERS = ["slow", "fast"]
CLOCKS = ["core_clk", "adc_clk", "out_clk", "tck"]
RAILS = ["VDD", "VSS"]
BLOCKS = ["power", "ir", "clocks", "board", "spi"]

# IR DROP TARGET
# The requirement holds at 1.25 times the window's power, and the drop is linear in it.
IR_LIMIT_PCT = 2.0
IR_SCALE = 1.25

# SPI READ TIMING
# A falling edge of spi_sclk is seen up to 2T late and acted on two edges later.
SPI_SYNC_PERIODS = 4
SPI_PHASE_NS = 50.0  # Yambol-RX interface, SPI

POWER_PARTS = [
    ("total", "power_mw"),
    ("clock network", "clock_power_mw"),
    ("sequential cells", "sequential_power_mw"),
    ("combinational cells", "combinational_power_mw"),
    ("SRAM macros", "macro_power_mw"),
    ("pads", "pad_power_mw"),
    ("leakage, included above", "leakage_power_mw"),
]

OUTPUT_BUS = [f"out_d[{bit}]" for bit in range(8)] + ["out_valid", "out_sof", "out_eof"]
STATUS = ["spi_miso", "irq", "burst"]

# BOARD INTERFACES
# Inputs are timed afresh into the registers of their clock, outputs are read from
# sign-off's slack at their end point. Each entry is interface, side, ports, register
# clock, then the checks as label, path delay and slack kind.
INTERFACES = [
    ("ADC bus", "from", [f"adc_d[{bit}]" for bit in range(16)], "adc_clk",
     [("setup", "max", "setup"), ("hold", "min", "hold")]),
    ("output bus", "to", OUTPUT_BUS, None, [("setup", "max", "output setup"), ("hold", "min", "output hold")]),
    ("TAP in", "from", ["tms", "tdi"], "tck", [("setup", "max", "setup"), ("hold", "min", "hold")]),
    ("TAP out", "to", ["tdo"], None, [("setup", "max", "output setup"), ("hold", "min", "output hold")]),
] + [(f"``{port}``", "to", [port], None, [("bound", "max", "setup")]) for port in STATUS]


def fail(message):
    print(f"FAIL run_figures: {message}")
    sys.exit(1)


def read_text(path, name):
    try:
        return path.read_text()
    except OSError as error:
        fail(f"cannot read {name}: {error.strerror}")


def number(text, what):
    try:
        value = float(text)
    except (TypeError, ValueError):
        fail(f"{what} is '{text}', not a number")
    if not math.isfinite(value):
        fail(f"{what} is {text}")
    return value


def floor_tenth(value):
    return math.floor(value * 10 + 1e-9) / 10


# REPORT
class Report:
    def __init__(self, folder):
        text = read_text(folder / "report.json", "report.json")
        try:
            self.data = json.loads(text)
        except json.JSONDecodeError as error:
            fail(f"report.json does not parse: {error}")
        if not isinstance(self.data.get("figures"), dict):
            fail("report.json has no figures")

    def figure(self, name):
        if name not in self.data["figures"]:
            fail(f"report.json has no figure {name}")
        return number(self.data["figures"][name], f"figure {name} in report.json")

    def item(self, check, name):
        for item in self.data.get("checks", {}).get(check, {}).get("items", []):
            if item.get("name") == name:
                return item.get("text", "")
        fail(f"report.json has no item {name} under the check {check}")

    # An ECO's sign-off also reads the start database of its frozen check, so the
    # database judged is then named.
    def database(self, name=None):
        databases = [(path, digest) for path, digest in self.data.get("inputs", {}).items() if path.endswith(".odb")]
        if name:
            databases = [(path, digest) for path, digest in databases if path == name]
        if len(databases) != 1:
            fail(f"report.json names {len(databases)} databases among its inputs, 1 expected")
        return Path(databases[0][0]).name, databases[0][1][:12]


# TIMING FACTS
# Lines of sta.tsv used here:
#   slack  max|min  KIND  PORT_FLAG  SLACK  ENDPOINT  STARTPOINT
#   sink   CLOCK  CLOCK_PIN  INSERTION
#   sdc    COMMAND  ARGUMENTS...
class Timing:
    def __init__(self, folder, corner):
        self.name = f"timing/{MODE}/{corner}/sta.tsv"
        self.slacks = []
        self.registers = {}
        self.sdc = {}
        for line_number, line in enumerate(read_text(folder / self.name, self.name).splitlines(), 1):
            fields = line.split("\t")
            if fields[0] == "slack":
                if len(fields) < 7:
                    fail(f"{self.name} line {line_number}: slack line with {len(fields)} fields")
                self.slacks.append((fields[1], fields[2], number(fields[4], f"{self.name} line {line_number}"),
                                    fields[5], fields[6]))
            elif fields[0] == "sink":
                if len(fields) != 4:
                    fail(f"{self.name} line {line_number}: sink line with {len(fields)} fields")
                instance = fields[2].rpartition("/")[0]
                self.registers[instance] = (fields[1], number(fields[3], f"{self.name} line {line_number}"))
            elif fields[0] == "sdc" and len(fields) > 1:
                self.sdc.setdefault(fields[1], []).append(fields[2:])
        if not self.slacks or not self.registers or not self.sdc:
            fail(f"{self.name} lacks its slack, sink or sdc lines")

    # Scan data pins (SCD) take scan links and the chains' scan inputs, which functional
    # mode does not use, so they are left out of the board's input paths.
    def into_registers(self, clock, row):
        instance, _, pin = row[3].rpartition("/")
        return pin != "SCD" and self.registers.get(instance, ("", 0))[0] == clock

    def worst(self, ports, delay, kind):
        slacks = []
        for port in ports:
            found = [row[2] for row in self.slacks if row[3] == port and row[0] == delay and row[1] == kind]
            if not found:
                fail(f"{self.name} has no {kind} slack to {port}")
            slacks.append(min(found))
        return min(slacks)

    def from_port(self, port, clock, delay):
        return [(row[2], row[3]) for row in self.slacks
                if row[4] == port and row[0] == delay and self.into_registers(clock, row)]

    def first_stage(self, port, clock):
        rows = [row for row in self.slacks if row[4] == port and row[0] == "max" and self.into_registers(clock, row)]
        if not rows:
            fail(f"{self.name} has no setup slack from {port} into a {clock} register")
        return rows

    def constraint(self, command):
        if command not in self.sdc:
            fail(f"{self.name} has no {command} line")
        return self.sdc[command]

    def period(self, clock):
        for arguments in self.constraint("create_clock"):
            if "-name" in arguments and arguments[arguments.index("-name") + 1] == clock:
                return number(arguments[arguments.index("-period") + 1], f"period of {clock}")
        fail(f"{self.name} creates no clock {clock}")

    def uncertainty(self, clock, check):
        for arguments in self.constraint("set_clock_uncertainty"):
            if arguments[-1] == clock and f"-{check}" in arguments:
                return number(arguments[arguments.index(f"-{check}") + 1], f"{check} uncertainty of {clock}")
        fail(f"{self.name} sets no {check} uncertainty on {clock}")

    def output_delay(self, port, side):
        for arguments in self.constraint("set_output_delay"):
            if arguments[-1] == f"ports:{port}" and (f"-{side}" in arguments or
                                                       not {"-max", "-min"} & set(arguments)):
                return number(arguments[0], f"{side} output delay of {port}")
        fail(f"{self.name} sets no {side} output delay on {port}")

    def max_delay(self, option, port):
        for arguments in self.constraint("set_max_delay"):
            if option not in arguments:
                continue
            objects = arguments[arguments.index(option) + 1].split()
            if f"ports:{port}" in objects:
                return number(arguments[-1], f"set_max_delay {option} {port}")
        fail(f"{self.name} has no set_max_delay {option} {port}")


# STATIC IR DROP
def read_cells(folder):
    name = "power/instances.tsv"
    cells = {}
    for line in read_text(folder / name, name).splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{name} has a line of {len(fields)} fields")
        cells[fields[0]] = (fields[1], number(fields[5], f"power of {fields[0]} in {name}"))
    if not cells:
        fail(f"{name} lists no instance")
    return cells


def kind_of(instance, cell):
    if instance.startswith("clkbuf_"):
        return "clock buffer"
    if re.match(r"sg13g2_s?df", cell):
        return "flop"
    if re.match(r"sg13g2_dl", cell):
        return "latch"
    if cell.startswith("RM_IHPSG13"):
        return "SRAM macro"
    return "cell"


def read_rail(folder, rail, cells):
    script = read_text(folder / f"ir/{rail}.tcl", f"ir/{rail}.tcl")
    volts = re.search(r'^set ::so::volts "([^"]+)"', script, re.M)
    if not volts:
        fail(f"ir/{rail}.tcl sets no supply voltage")
    volts = number(volts.group(1), f"supply voltage in ir/{rail}.tcl")

    log = read_text(folder / f"ir/{rail}.log", f"ir/{rail}.log")
    drawn = re.search(r"^Total power\s*:\s*(\S+) W", log, re.M)
    supply = re.search(r"^Supply voltage\s*:\s*(\S+) V", log, re.M)
    if not drawn or not supply:
        fail(f"ir/{rail}.log has no Total power or Supply voltage line")
    drawn = number(drawn.group(1), f"total power in ir/{rail}.log") * 1e3
    supply = number(supply.group(1), f"supply voltage in ir/{rail}.log")

    name = f"ir/{rail}.voltage.csv"
    lines = read_text(folder / name, name).splitlines()
    if not lines or lines[0] != "Instance,Terminal,Layer,X location,Y location,Voltage":
        fail(f"{name} does not begin with its header")
    nodes = []
    for line in lines[1:]:
        fields = line.rsplit(",", 5)
        if len(fields) != 6:
            fail(f"{name} has a line of {len(fields)} fields")
        nodes.append((fields[0].replace("\\", ""), number(fields[3], name), number(fields[4], name),
                      abs(number(fields[5], name) - supply)))
    if not nodes:
        fail(f"{name} holds no node")

    # Neighbouring pins share the worst node's voltage, so the place is named after
    # the cell there that draws the most.
    drop = max(node[3] for node in nodes)
    worst = [node for node in nodes if node[3] >= drop - 1e-9]
    instance, x, y, _ = max(worst, key=lambda node: cells.get(node[0], ("", 0.0))[1])
    cell = cells.get(instance, ("", 0.0))[0]
    if not cell:
        fail(f"the worst node of {rail} is on {instance}, which power/instances.tsv does not list")
    return {"volts": volts, "drawn": drawn, "drop": drop,
            "place": f"{kind_of(instance, cell)} ({cell}) at ({x:.0f}, {y:.0f})"}


# INPUT TIMING
def time_inputs(folder, corner, inputs, threads):
    here = f"timing/{MODE}/{corner}"
    script = read_text(folder / here / "sta.tcl", f"{here}/sta.tcl")
    libs = re.search(r"^set ::so::libs \[list (.*)\]$", script, re.M)
    if not libs:
        fail(f"{here}/sta.tcl names no libraries")
    libs = re.findall(r'"([^"]+)"', libs.group(1))
    files = {"RUN_FIGURES_ODB": folder / "layout/final.odb", "RUN_FIGURES_SPEF": folder / f"parasitics/{corner}.spef",
             "RUN_FIGURES_SDC": folder / here / "effective.sdc"}
    for path in [*map(Path, libs), *files.values()]:
        if not path.is_file():
            fail(f"no {path} for the timer at {corner}")
    environment = dict(os.environ, RUN_FIGURES_LIBS=" ".join(libs),
                       RUN_FIGURES_INPUTS=" ".join(f"{{{port}}} {clock}" for port, clock in inputs),
                       **{name: str(path) for name, path in files.items()})
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(threads),
               str(Path(__file__).with_name("run_figures.tcl"))]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"the timer did not run at {corner}: {error}")
    output = result.stdout.splitlines()
    failed = [line for line in output if line.startswith("FAIL ")]
    if failed:
        print(failed[0])
        sys.exit(1)
    if result.returncode != 0 or "RUN FIGURES DONE" not in output:
        print("\n".join((result.stdout + result.stderr).splitlines()[-10:]))
        fail(f"the timer stopped at {corner} with exit {result.returncode}")
    slacks = {}
    for line in output:
        fields = line.split("\t")
        if fields[0] == "input" and len(fields) == 5:
            slacks[(fields[1], fields[2])] = (number(fields[3], f"timer slack from {fields[1]}"), fields[4])
    for port, _ in inputs:
        for delay in ("max", "min"):
            if (port, delay) not in slacks:
                fail(f"the timer gave no {delay} slack from {port} at {corner}")
    return slacks


# DOCUMENT BLOCKS
def source_line(sources, run, database):
    files = ", ".join(f"``{source}``" for source in sources[:-1])
    files = f"{files} and ``{sources[-1]}``" if files else f"``{sources[-1]}``"
    return (f"Generated by ``scripts/run_figures.py`` from sign-off's {files} for the {run} "
            f"({database[0]} sha256 {database[1]}). Edit the script, not the table.")


def power_block(report, run, database):
    check = report.item("power", "total")
    setting = re.search(r"mode (\S+), corner (\S+)$", check)
    if not setting:
        fail(f"the power check's total does not name its mode and corner: '{check}'")
    start = report.figure("bench_retrain_start_ns")
    end = report.figure("bench_retrain_end_ns")
    rows = [[part, f"{report.figure(figure):.2f}"] for part, figure in POWER_PARTS]
    return [source_line(["report.json"], run, database) + f" The window spans {start:,.0f} to {end:,.0f} ns of the "
            f"workload run, in the {setting.group(1)} mode at the {setting.group(2)} corner.",
            "", *rst_table(["part, retrain window", "mW"], rows)]


def ir_block(rails, run, database):
    rows = []
    for rail, figures in rails.items():
        percent = 100 * figures["drop"] / figures["volts"]
        limit_mv = IR_LIMIT_PCT / 100 * figures["volts"] * 1e3
        scaled = IR_SCALE * percent
        scaled_mv = IR_SCALE * figures["drop"] * 1e3
        rows.append([rail, f"{figures['drawn']:.1f}", f"{percent:.3f}%, {figures['drop'] * 1e3:.1f} mV",
                     f"{scaled:.3f}%, {scaled_mv:.1f} mV",
                     f"{IR_LIMIT_PCT - scaled:.2f} points, {limit_mv - scaled_mv:.1f} mV", figures["place"]])
    sources = [f"ir/{rail}.{kind}" for rail in rails for kind in ("voltage.csv", "log", "tcl")]
    sources.append("power/instances.tsv")
    return [source_line(sources, run, database), "",
            *rst_table(["rail", "drawn (mW)", "drop at the window", f"at {IR_SCALE:g} times",
                        f"left of {IR_LIMIT_PCT:g}% ({limit_mv:.0f} mV)", "worst place (um)"], rows)]


def clocks_block(report, run, database):
    rows = [[f"``{clock}``"] + [f"{report.figure(f'clock_arrival_{clock}_{MODE}_{corner}_ns'):.2f}"
                               for corner in CORNERS.values()] for clock in CLOCKS]
    return [source_line(["report.json"], run, database) + f" Insertion delays from the pad to the registers in the "
            f"{MODE} mode, in ns, are the mean over the registers of each clock.",
            "", *rst_table(["clock", *CORNERS], rows)]


def board_block(slacks, derived, run, database):
    rows = []
    for interface, _, _, _, checks in INTERFACES:
        for label, _, _ in checks:
            rows.append([interface, label] + [f"{slacks[(interface, label, corner)]:+.3f}" for corner in BOARD_CORNERS])
    sources = [f"timing/{MODE}/{CORNERS[corner]}/sta.tsv" for corner in BOARD_CORNERS]
    return [source_line(sources, run, database) + " Slack is in ns. The inputs are timed again on sign-off's "
            "database, extraction and constraints, because its list gives each end point only its worst path.", "",
            *rst_table(["interface", "check", *BOARD_CORNERS], rows), "",
            "The clock-to-out of ``tdo`` at the pins follows from its slack and constraints:", "",
            *rst_table(["corner", "clock-to-out (ns)", "from"], derived)]


def spi_block(terms, valid, run, database):
    fastest = floor_tenth(1e3 / (2 * valid))
    left = floor_tenth(SPI_PHASE_NS - valid)
    rows = [[term, f"{value:.2f}", reason] for term, value, reason in terms]
    rows.append(["``spi_miso`` valid after the falling edge of ``spi_sclk``", f"{valid:.2f}", "the sum, slow corner"])
    return [source_line([f"timing/{MODE}/{CORNERS['slow']}/sta.tsv"], run, database), "",
            *rst_table(["term", "ns", "from"], rows), "",
            f"With a symmetric clock the low phase sets the limit: {valid:.2f} ns plus the host's setup and the flight "
            f"of ``spi_sclk`` out and ``spi_miso`` back. The 2-stage sampling alone therefore allows at most "
            f"{fastest:.1f} MHz, before any host setup. The interface's {SPI_PHASE_NS:g} ns low phase leaves "
            f"{left:.1f} ns of it for the host's setup and both flights."]


def replace_block(lines, name, body, path):
    begin = f".. BEGIN RUN FIGURES {name}, generated by scripts/run_figures.py"
    end = f".. END RUN FIGURES {name}"
    begins = [index for index, line in enumerate(lines) if line.startswith(f".. BEGIN RUN FIGURES {name},")]
    ends = [index for index, line in enumerate(lines) if line == end]
    if len(begins) != 1 or len(ends) != 1 or ends[0] < begins[0]:
        fail(f"{path} must hold exactly one block between '{begin}' and '{end}'")
    return lines[:begins[0]] + [begin, "", *body, "", end] + lines[ends[0] + 1:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", default="build/signoff/yambol_rx", help="sign-off output folder")
    parser.add_argument("--doc", default="doc/integration.rst")
    parser.add_argument("--output", help="where the document goes, default --doc")
    parser.add_argument("--run", default="run not named", help="the run, as the document names it")
    parser.add_argument("--threads", type=int, default=4, help="timer threads")
    parser.add_argument("--database", help="the database judged, where the report names more than one")
    arguments = parser.parse_args()
    folder = Path(arguments.signoff)
    if not folder.is_dir():
        fail(f"no sign-off folder {folder}")

    # Everything but the timer is read first, so that a missing file or figure stops
    # the script before the long part.
    lines = read_text(Path(arguments.doc), arguments.doc).splitlines()
    for name in BLOCKS:
        replace_block(lines, name, [], arguments.doc)
    report = Report(folder)
    database = report.database(arguments.database)
    bodies = {"power": power_block(report, arguments.run, database),
              "clocks": clocks_block(report, arguments.run, database)}
    cells = read_cells(folder)
    rails = {rail: read_rail(folder, rail, cells) for rail in RAILS}
    bodies["ir"] = ir_block(rails, arguments.run, database)
    timing = {corner: Timing(folder, CORNERS[corner]) for corner in BOARD_CORNERS}

    # OUTPUT SLACK
    slacks = {}
    for interface, side, ports, _, checks in INTERFACES:
        for label, delay, kind in checks:
            for corner in BOARD_CORNERS:
                if side == "to":
                    slacks[(interface, label, corner)] = timing[corner].worst(ports, delay, kind)

    # TDO CLOCK-TO-OUT
    # Setup: the tester's required time at the next rising edge less the slack.
    # Hold: the slack plus what the check adds on top of the launching edge.
    slow, fast = timing["slow"], timing["fast"]
    tck = slow.period("tck")
    required = tck - slow.output_delay("tdo", "max") - slow.uncertainty("tck", "setup")
    late = required - slacks[("TAP out", "setup", "slow")]
    early = slacks[("TAP out", "hold", "fast")] + fast.uncertainty("tck", "hold") - fast.output_delay("tdo", "min")
    derived = [["fast", f"{early:.2f}", f"the hold slack plus the {fast.uncertainty('tck', 'hold'):g} ns hold "
                f"uncertainty less the {fast.output_delay('tdo', 'min'):g} ns minimum output delay"],
               ["slow", f"{late:.2f}", f"the {tck:g} ns period less the {slow.output_delay('tdo', 'max'):g} ns output "
                f"delay, the {slow.uncertainty('tck', 'setup'):g} ns setup uncertainty and the setup slack"]]

    # SPI READ PATH
    # The input bound runs to the first stage's clock pin, whose insertion the timer adds
    # to the required time. Bound less slack plus insertion is then the delay from the pin
    # with the stage's setup time and the clock uncertainty in it.
    period = report.figure("period_core_clk_ns")
    input_bound = slow.max_delay("-from", "spi_sclk")
    stages = []
    for _, _, slack, endpoint, _ in slow.first_stage("spi_sclk", "core_clk"):
        stages.append(input_bound - slack + slow.registers[endpoint.rpartition("/")[0]][1])
    pin_to_stage = max(stages)
    output_bound = slow.max_delay("-to", "spi_miso")
    register_to_pin = output_bound - slacks[("``spi_miso``", "bound", "slow")]
    terms = [("``spi_sclk`` pin to the first synchronizer stage", pin_to_stage,
              f"the {input_bound:g} ns input bound less its slack, plus that stage's clock insertion"),
             (f"{SPI_SYNC_PERIODS}T", SPI_SYNC_PERIODS * period, f"T = {period:g} ns"),
             ("``spi_miso`` register clock to pin", register_to_pin,
              f"the {output_bound:g} ns bound less the ``spi_miso`` slack under Board timing")]
    valid = pin_to_stage + SPI_SYNC_PERIODS * period + register_to_pin

    # INPUT SLACK
    # The timer must agree with every input path that sign-off lists, or its session
    # differs from sign-off's.
    inputs = [(port, clock) for _, side, ports, clock, _ in INTERFACES if side == "from" for port in ports]
    for corner in BOARD_CORNERS:
        timed = time_inputs(folder, CORNERS[corner], inputs, arguments.threads)
        for port, clock in inputs:
            for delay in ("max", "min"):
                worst, pin = timed[(port, delay)]
                for slack, endpoint in timing[corner].from_port(port, clock, delay):
                    if slack < worst - 0.001 or (endpoint == pin and abs(slack - worst) > 0.001):
                        fail(f"the timer finds {worst:.3f} ns from {port} to {pin} at {corner}, "
                             f"sign-off lists {slack:.3f} ns to {endpoint}")
        for interface, side, ports, clock, checks in INTERFACES:
            for label, delay, _ in checks:
                if side == "from":
                    slacks[(interface, label, corner)] = min(timed[(port, delay)][0] for port in ports)

    # DOCUMENT
    bodies["board"] = board_block(slacks, derived, arguments.run, database)
    bodies["spi"] = spi_block(terms, valid, arguments.run, database)
    for name in BLOCKS:
        lines = replace_block(lines, name, bodies[name], arguments.doc)
    output = Path(arguments.output or arguments.doc)
    output.write_text("\n".join(lines) + "\n")
    print(f"PASS run_figures: {len(BLOCKS)} blocks of the {arguments.run} written to {output}")


if __name__ == "__main__":
    main()

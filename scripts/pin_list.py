import argparse
import hashlib
import re
import sys
from pathlib import Path

import odb

from rst import rst_table

PAD_COUNT = 60
BEGIN = ".. pin list begin"
END = ".. pin list end"
MODES = ["func", "shift", "capture", "mbist", "tap"]

# SUPPLY PADS
SUPPLIES = {
    "sg13g2_IOPadVdd": ("VDD", "1.2 V"),
    "sg13g2_IOPadVss": ("VSS", "0 V"),
    "sg13g2_IOPadIOVdd": ("IOVDD", "3.3 V"),
    "sg13g2_IOPadIOVss": ("IOVSS", "0 V"),
}

# FUNCTION IN EACH MODE
# func, shift, capture, mbist, tap. Shift and capture run with test_mode high, the
# other three with test_mode and scan_en low.
TESTER_CLOCK = ["tester clock, 25 MHz", "tester clock, pulsed alone"]
TAP_HELD = ["TAP held in reset", "TAP held in reset"]
REGISTER = ["register output", "register output"]
SIGNALS = {
    "adc_clk": ["ADC clock, 100 MHz", *TESTER_CLOCK, "ADC clock, 100 MHz", "ADC clock, 100 MHz"],
    "out_clk": ["forwarded clock, 70 MHz", "toggle flop output", "toggle flop output",
                "forwarded clock, 70 MHz", "forwarded clock, 70 MHz"],
    "out_valid": ["byte valid", *REGISTER, "low during a run", "byte valid"],
    "out_sof": ["first byte", *REGISTER, "low during a run", "first byte"],
    "out_eof": ["last byte", *REGISTER, "low during a run", "last byte"],
    "core_clk": ["core clock, 140 MHz", *TESTER_CLOCK, "core clock, 140 MHz", "core clock, 140 MHz"],
    "rst_n": ["chip reset", "reset, no synchronizer", "reset, no synchronizer", "chip reset", "chip reset"],
    "tck": ["TAP clock, up to 20 MHz", *TAP_HELD, "TAP clock, up to 20 MHz", "TAP clock, up to 20 MHz"],
    "tms": ["TAP mode select", *TAP_HELD, "TAP mode select", "TAP mode select"],
    "tdi": ["TAP data in", *TAP_HELD, "TAP data in", "TAP data in"],
    "tdo": ["TAP data out", "0, TAP in reset", "0, TAP in reset", "TAP data out", "TAP data out"],
    "trst_n": ["TAP reset", "held low", "held low", "TAP reset", "TAP reset"],
    "test_mode": ["0", "1", "1", "0", "0"],
    "scan_en": ["0", "1", "0", "0", "0"],
    "spi_sclk": ["SPI clock", "unused", "tester data", "SPI clock", "SPI clock"],
    "spi_cs_n": ["SPI select", "unused", "tester data", "SPI select", "SPI select"],
    "spi_mosi": ["SPI data in", "unused", "tester data", "SPI data in", "SPI data in"],
    "spi_miso": ["SPI data out", *REGISTER, "SPI data out", "SPI data out"],
    "irq": ["interrupt", *REGISTER, "interrupt", "interrupt"],
    "burst": ["burst active", *REGISTER, "burst active", "burst active"],
}


def bus_function(port):
    match = re.fullmatch(r"(adc_d|out_d)\[(\d+)\]", port)
    if not match:
        return None
    bit = int(match.group(2))
    if match.group(1) == "adc_d" and bit < 8:
        sample = f"s[2t] bit {bit}"
        return [sample, f"scan_in[{bit}]", "tester data", "discarded in a run", sample]
    if match.group(1) == "adc_d" and bit < 16:
        sample = f"s[2t+1] bit {bit - 8}"
        return [sample, "unused", "tester data", "discarded in a run", sample]
    if match.group(1) == "out_d" and bit < 8:
        byte = f"frame byte bit {bit}"
        return [byte, f"scan_out[{bit}]", f"scan_out[{bit}]", "0 during a run", byte]
    return None


def board_terms(path):
    text = Path(path).read_text()
    load = re.search(r"^set_load\s+(\S+)\s+\[all_outputs\]", text, re.M)
    drive = re.search(r"^set_driving_cell\s+-lib_cell\s+(\S+).*\[all_inputs\]", text, re.M)
    if not load or not drive:
        sys.exit(f"FAIL board terms: no set_load or set_driving_cell on all ports in {path}")
    return f"{float(load.group(1)):g} pF", drive.group(1)


def edge_of(box, die):
    distances = {
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
    }
    return min(distances, key=distances.get)


def centre(box, dbu):
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


def classify(inst, load, drive, failures):
    master = inst.getMaster()
    if master.getType() == "PAD_POWER":
        if master.getName() not in SUPPLIES:
            failures.append(f"FAIL unclassified {inst.getName()}: supply pad cell {master.getName()}")
            return None
        net, function = SUPPLIES[master.getName()]
        return net, "supply", "--", [function] * len(MODES)

    pad_pin = inst.findITerm("pad")
    net = pad_pin.getNet() if pad_pin else None
    ports = list(net.getBTerms()) if net else []
    if len(ports) != 1:
        failures.append(f"FAIL unclassified {inst.getName()}: {len(ports)} ports on its pad pin")
        return None
    port = ports[0].getName()
    functions = SIGNALS.get(port) or bus_function(port)
    if functions is None:
        failures.append(f"FAIL unclassified {inst.getName()}: port {port} has no function listed")
        return None

    direction = {"INPUT": "in", "OUTPUT": "out"}.get(ports[0].getIoType())
    expected = {"PAD_INPUT": "in", "PAD_OUTPUT": "out"}.get(master.getType())
    if direction is None or direction != expected:
        failures.append(f"FAIL unclassified {inst.getName()}: port {port} is {ports[0].getIoType()}"
                        f" on a {master.getType()} cell ({master.getName()})")
        return None
    return port, direction, (load if direction == "out" else drive), functions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", default="build/flow/6_final.odb")
    parser.add_argument("--board", default="constraints/board.sdc")
    parser.add_argument("--doc", default="doc/integration.rst")
    parser.add_argument("--output", help="where the document goes, default --doc")
    parser.add_argument("--run", default="run not named", help="the run that built the database")
    arguments = parser.parse_args()

    database = Path(arguments.database)
    if not database.is_file():
        sys.exit(f"FAIL no database {database}")
    digest = hashlib.sha256(database.read_bytes()).hexdigest()
    db = odb.dbDatabase.create()
    odb.read_db(db, str(database))
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    load, drive = board_terms(arguments.board)

    # PADS
    # Corners and fillers are pad spacers. Every other pad cell counts, and its bond
    # pad is the one that place_bondpad named after it.
    ring = [inst for inst in block.getInsts()
            if inst.getMaster().isPad() and inst.getMaster().getType() != "PAD_SPACER"]
    failures = []
    if len(ring) != PAD_COUNT:
        failures.append(f"FAIL pads: {len(ring)} pad cells in the ring, {PAD_COUNT} expected")
    pads = []
    for inst in ring:
        classified = classify(inst, load, drive, failures)
        bond = block.findInst("IO_BOND_" + inst.getName())
        if bond is None:
            failures.append(f"FAIL no bond pad IO_BOND_{inst.getName()}")
            continue
        if classified is None:
            continue
        signal, direction, board, functions = classified
        if direction != "supply":
            bond_nets = {term.getNet().getName() for term in bond.getITerms() if term.getNet()}
            if inst.findITerm("pad").getNet().getName() not in bond_nets:
                failures.append(f"FAIL bond pad {bond.getName()} is not on the net of {signal}")
        x, y = centre(bond.getBBox(), dbu)
        pads.append({"edge": edge_of(inst.getBBox(), die), "x": x, "y": y, "signal": signal,
                     "cell": inst.getMaster().getName(), "direction": direction, "board": board,
                     "functions": functions})
    signals = [pad["signal"] for pad in pads if pad["direction"] != "supply"]
    for signal in sorted(set(signals)):
        if signals.count(signal) > 1:
            failures.append(f"FAIL port {signal} on {signals.count(signal)} pads")
    if failures:
        print("\n".join(failures))
        sys.exit(1)

    # ORDER ALONG EACH EDGE
    # West to east on the south and north edges, south to north on the east and west edges.
    rows = []
    for edge in ["south", "north", "east", "west"]:
        along = "x" if edge in ("south", "north") else "y"
        on_edge = sorted((pad for pad in pads if pad["edge"] == edge), key=lambda pad: pad[along])
        for order, pad in enumerate(on_edge, 1):
            rows.append([edge, order, pad["signal"], pad["cell"], pad["direction"],
                         f"{pad['x']:.3f}", f"{pad['y']:.3f}", pad["board"], *pad["functions"]])

    # DOCUMENT
    doc = Path(arguments.doc).read_text().splitlines()
    if doc.count(BEGIN) != 1 or doc.count(END) != 1 or doc.index(BEGIN) > doc.index(END):
        sys.exit(f"FAIL {arguments.doc} lacks one '{BEGIN}' and one '{END}' line in that order")
    header = ["edge", "order", "signal", "pad cell", "dir", "x (um)", "y (um)", "board", *MODES]
    block_lines = [
        BEGIN,
        "",
        f"Generated by ``scripts/pin_list.py`` from ``{database.name}`` (sha256 {digest[:12]}) of the {arguments.run}."
        " Edit the script, not the table.",
        "",
        *rst_table(header, rows),
        "",
        END,
    ]
    text = doc[:doc.index(BEGIN)] + block_lines + doc[doc.index(END) + 1:]
    output = Path(arguments.output or arguments.doc)
    output.write_text("\n".join(text) + "\n")
    print(f"PASS {len(rows)} pads, table written to {output}")


main()

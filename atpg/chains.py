import sys

import numpy

from liberty import parse_function

SHIFT_INPUTS = {"test_mode": 1, "scan_en": 1, "rst_n": 1, "trst_n": 0, "tck": 0, "tms": 0, "tdi": 0,
                "spi_sclk": 0, "spi_mosi": 0, "spi_cs_n": 1}
CHAINS = 8


def fail(message):
    sys.exit(f"chains: {message}")


def scan_source(model, net):
    """The flop or port that drives a scan data pin, through buffers, inverters and latches."""
    parity = 0
    for _ in range(1000):
        driver = model.net_driver[net]
        if driver[0] == "port":
            return driver[1], parity
        cell, pin = driver
        if cell.kind in ("flop",):
            return cell, parity
        if cell.kind == "latch":
            net = cell.inputs[cell.library.latch["data_in"]]
            continue
        if cell.kind != "comb" or len(cell.inputs) != 1:
            fail(f"scan path through {cell.name} ({cell.master})")
        tree = parse_function(cell.library.pins[pin].function)
        if tree[0] == "not":
            parity ^= 1
        elif tree[0] != "pin":
            fail(f"scan path through {cell.name} ({cell.master}) with function {tree}")
        net = next(iter(cell.inputs.values()))
    fail(f"scan path from {net} does not end")


def trace(model, circuit, count=CHAINS, seed=1):
    """Chains from adc_d[i] to out_d[i], checked by a shift-mode evaluation of frame A."""
    successor = {}
    for cell in model.state_nodes:
        source, parity = scan_source(model, cell.inputs["SCD"])
        if parity:
            fail(f"inverted scan path into {cell.name}")
        if source in successor:
            fail(f"{source if isinstance(source, str) else source.name} feeds two scan cells")
        successor[source] = cell
    one = numpy.zeros(circuit.count, dtype=numpy.uint64)
    zero = numpy.zeros(circuit.count, dtype=numpy.uint64)
    generator = numpy.random.default_rng(seed)
    values = {}
    for (port, frame), node in model.input_nodes.items():
        if port in SHIFT_INPUTS:
            value = numpy.uint64(0xFFFFFFFFFFFFFFFF) if SHIFT_INPUTS[port] else numpy.uint64(0)
        elif port in ("core_clk", "adc_clk"):
            value = numpy.uint64(0)
        else:
            value = values.setdefault(port, generator.integers(0, 2**63, dtype=numpy.uint64) * 2 + 1)
        one[node] = value
        zero[node] = ~value
    states = {}
    for cell, node in model.state_nodes.items():
        value = generator.integers(0, 2**63, dtype=numpy.uint64) * 2 + numpy.uint64(generator.integers(0, 2))
        states[cell] = value
        one[node] = value
        zero[node] = ~value
    circuit.simulate(one, zero)
    by_value = {int(value): cell for cell, value in states.items()}
    chains = []
    for index in range(count):
        cells = []
        cell = successor.get(f"adc_d[{index}]")
        while cell is not None:
            cells.append(cell)
            cell = successor.get(cell)
        if not cells:
            fail(f"no scan cell reads adc_d[{index}]")
        port = f"out_d[{index}]"
        node = model.output_nodes[port]
        if one[node] | zero[node] != numpy.uint64(0xFFFFFFFFFFFFFFFF):
            fail(f"{port} is unknown in shift")
        last = by_value.get(int(one[node]))
        if last is not cells[-1]:
            fail(f"{port} does not show the last cell of the chain from adc_d[{index}] in shift")
        chains.append(cells)
    listed = sum(len(cells) for cells in chains)
    if listed != len(model.state_nodes):
        fail(f"{listed} cells in chains, {len(model.state_nodes)} scan cells")
    return chains

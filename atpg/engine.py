import numpy

import procedures
from fsim import FaultSites
from model import INPUT

ALL = numpy.uint64(0xFFFFFFFFFFFFFFFF)
ZERO = numpy.uint64(0)


def pack(bits):
    """Rows of 0/1 (up to 64 patterns) to one word per column, pattern i in bit i."""
    bits = numpy.asarray(bits, dtype=numpy.uint64)
    weights = numpy.left_shift(numpy.uint64(1), numpy.arange(bits.shape[0], dtype=numpy.uint64))
    return (bits * weights[:, None]).sum(axis=0, dtype=numpy.uint64)


def unpack(word, count):
    return [(int(word) >> index) & 1 for index in range(count)]


class Patterns:
    """Capture patterns: loaded state, capture inputs and the pulsed clock (1 = core_clk)."""

    def __init__(self, states, inputs, clocks):
        self.states = states
        self.inputs = inputs
        self.clocks = clocks

    def __len__(self):
        return len(self.clocks)

    def block(self, start):
        stop = min(start + 64, len(self))
        return Patterns(self.states[start:stop], self.inputs[start:stop], self.clocks[start:stop])


class Engine:
    def __init__(self, model, circuit, fault_list, chains):
        self.model = model
        self.circuit = circuit
        self.fault_list = fault_list
        self.chains = chains
        self.scan_cells = [cell for chain in chains for cell in chain]
        self.state_nodes = numpy.array([model.state_nodes[cell] for cell in self.scan_cells], dtype=numpy.int32)
        self.next_nodes = numpy.array([model.next_nodes[cell] for cell in self.scan_cells], dtype=numpy.int32)
        self.observe_cells = numpy.array([model.observe_nodes[cell] for cell in self.scan_cells], dtype=numpy.int32)
        self.scan_out_nodes = [model.output_nodes[port] for port in procedures.SCAN_OUT[:len(chains)]]
        self.observe = numpy.zeros(circuit.count, dtype=numpy.uint8)
        self.observe[self.observe_cells] = 1
        self.observe[self.scan_out_nodes] = 1
        self.input_nodes = numpy.array(sorted(model.input_nodes.values()), dtype=numpy.int32)
        for node in self.input_nodes:
            assert model.builder.kinds[node] == INPUT
        self.representatives = fault_list.representatives
        self.sites = FaultSites([fault.sites for fault in self.representatives],
                                [fault.stuck for fault in self.representatives])

    # CAPTURE
    def load_block(self, block):
        """Input and state words of one block in the capture frame."""
        one = numpy.zeros(self.circuit.count, dtype=numpy.uint64)
        zero = numpy.zeros(self.circuit.count, dtype=numpy.uint64)
        count = len(block)
        valid = ALL if count == 64 else numpy.uint64((1 << count) - 1)
        states = pack(block.states)
        one[self.state_nodes] = states
        zero[self.state_nodes] = ~states & valid
        values = dict(procedures.CAPTURE_HELD)
        values.update(procedures.CAPTURE_FIXED)
        words = {port: (valid if value else ZERO) for port, value in values.items()}
        driven = pack(block.inputs)
        for index, port in enumerate(procedures.CAPTURE_PI):
            words[port] = driven[index]
        core = pack(block.clocks[:, None])[0]
        for (port, frame), node in self.model.input_nodes.items():
            if port in procedures.CLOCKS:
                if frame == "B":
                    word = core if port == "core_clk" else ~core & valid
                else:
                    word = ZERO
            else:
                word = words[port]
            one[node] = word
            zero[node] = ~word & valid
        return one, zero, valid

    def simulate(self, block):
        one, zero, valid = self.load_block(block)
        self.circuit.simulate(one, zero)
        return one, zero, valid

    def fault_simulate(self, block, active):
        one, zero, valid = self.simulate(block)
        return self.circuit.fault_simulate(one, zero, valid, self.sites, self.observe, active)

    def expected(self, block):
        """Unload values and the capture strobe of out_d, as 0/1/2 (unknown) per pattern."""
        one, zero, valid = self.simulate(block)
        count = len(block)
        cells = numpy.zeros((count, len(self.scan_cells)), dtype=numpy.uint8)
        strobe = numpy.zeros((count, len(self.scan_out_nodes)), dtype=numpy.uint8)
        for target, nodes in ((cells, self.observe_cells), (strobe, self.scan_out_nodes)):
            for column, node in enumerate(nodes):
                ones = unpack(one[node], count)
                zeros = unpack(zero[node], count)
                for row in range(count):
                    target[row, column] = 1 if ones[row] else (0 if zeros[row] else 2)
        return cells, strobe

    # SHIFT
    def shift_steps(self, vectors):
        """Per step: inputs before the step's rising edge (A), after its input edge (C), pulses (B).
        The strobe of vector j is seen in step j + 1, so one step is added at the end."""
        nodes = self.model.input_nodes
        order = list(self.input_nodes)
        position = {node: index for index, node in enumerate(order)}
        steps = len(vectors) + 1
        values = numpy.full((steps, len(order)), 2, dtype=numpy.uint8)
        observed = len(self.scan_out_nodes)
        expected = numpy.full((steps, observed), 2, dtype=numpy.uint8)
        for step in range(steps):
            vector = vectors[min(step, len(vectors) - 1)]
            before = vectors[max(step - 1, 0)] if step < len(vectors) else vectors[-1]
            pulses = vector.pulses if step < len(vectors) else {}
            for (port, frame), node in nodes.items():
                if port in procedures.CLOCKS:
                    value = pulses.get(port, 0) if frame == "B" else 0
                elif frame == "A":
                    value = before.inputs[port]
                else:
                    value = vector.inputs[port] if step < len(vectors) else vectors[-1].inputs[port]
                values[step, position[node]] = value
            if step > 0:
                strobe = vectors[step - 1].expect
                for index, port in enumerate(procedures.SCAN_OUT):
                    if port in strobe:
                        expected[step, index] = strobe[port]
        return numpy.array(order, dtype=numpy.int32), values, expected

    def shift_good(self, vectors):
        """Good machine through a vector sequence: scan-out value at each step's strobe."""
        order, values, _ = self.shift_steps(vectors)
        one = numpy.zeros(self.circuit.count, dtype=numpy.uint64)
        zero = numpy.zeros(self.circuit.count, dtype=numpy.uint64)
        state_one = numpy.zeros(len(self.state_nodes), dtype=numpy.uint64)
        state_zero = numpy.zeros(len(self.state_nodes), dtype=numpy.uint64)
        seen = numpy.full((len(values), len(self.scan_out_nodes)), 2, dtype=numpy.uint8)
        for step in range(len(values)):
            row = values[step]
            one[order] = numpy.where(row == 1, ALL, ZERO)
            zero[order] = numpy.where(row == 0, ALL, ZERO)
            one[self.state_nodes] = state_one
            zero[self.state_nodes] = state_zero
            self.circuit.simulate(one, zero)
            for index, node in enumerate(self.scan_out_nodes):
                seen[step, index] = 1 if one[node] & numpy.uint64(1) else (0 if zero[node] & numpy.uint64(1) else 2)
            state_one = one[self.next_nodes].copy()
            state_zero = zero[self.next_nodes].copy()
        final = numpy.where(state_one & numpy.uint64(1), 1, numpy.where(state_zero & numpy.uint64(1), 0, 2)).astype(numpy.uint8)
        return seen, final

    def shift_faults(self, vectors, faults, overrides=None):
        """First step at which each faulty machine fails the vectors' compares, or -1.
        overrides gives, per fault, a (scan cell index, value) to start from, or None."""
        order, values, expected = self.shift_steps(vectors)
        initial = numpy.full(len(self.state_nodes), 2, dtype=numpy.uint8)
        sites = FaultSites([fault.sites for fault in faults], [fault.stuck for fault in faults])
        nodes = numpy.array(self.scan_out_nodes, dtype=numpy.int32)
        cells = numpy.full(len(faults), -1, dtype=numpy.int32)
        values_start = numpy.zeros(len(faults), dtype=numpy.uint8)
        for index, item in enumerate(overrides or []):
            if item is not None:
                cells[index], values_start[index] = item
        return self.circuit.shift_simulate(order, values, self.state_nodes, self.next_nodes, initial,
                                           nodes, expected, sites, cells, values_start)

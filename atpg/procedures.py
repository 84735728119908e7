"""Test procedures as vectors, shared by the pattern writer and the shift simulation."""

SHIFT_VALUES = {"test_mode": 1, "scan_en": 1, "rst_n": 1, "trst_n": 0, "tck": 0, "tms": 0, "tdi": 0,
                "spi_sclk": 0, "spi_mosi": 0, "spi_cs_n": 1}
SHIFT_VALUES.update({f"adc_d[{bit}]": 0 for bit in range(8, 16)})
CAPTURE_FIXED = {"scan_en": 0}
CAPTURE_PI = ["rst_n"] + [f"adc_d[{bit}]" for bit in range(16)] + ["spi_sclk", "spi_mosi", "spi_cs_n", "tms", "tdi"]
CAPTURE_HELD = {"test_mode": 1, "trst_n": 0, "tck": 0}
TAP_PORTS = ("trst_n", "tck", "tms", "tdi")
SCAN_IN = [f"adc_d[{chain}]" for chain in range(8)]
SCAN_OUT = [f"out_d[{chain}]" for chain in range(8)]
SHIFT_VECTORS = 601                 # one vector without a pulse, then 600 shift pulses
CLOCKS = ("core_clk", "adc_clk")


class Vector:
    __slots__ = ("inputs", "pulses", "expect", "label")

    def __init__(self, inputs, pulses, expect, label=None):
        self.inputs = inputs        # port -> 0/1 after the vector's input edge
        self.pulses = pulses        # clock port -> 1 if pulsed in the vector
        self.expect = expect        # port -> 0/1 compared at the strobe, absent if masked
        self.label = label


def setup_vectors():
    vectors = []
    for reset in (0, 0, 1):
        inputs = dict(SHIFT_VALUES, rst_n=reset)
        inputs.update({port: 0 for port in SCAN_IN})
        vectors.append(Vector(inputs, {}, {}, "setup"))
    return vectors


def load_unload(previous, load, unload, label):
    """load[chain] and unload[chain] are strings of SHIFT_VECTORS characters (0/1, and L/H/X)."""
    vectors = []
    inputs = dict(previous)
    for index in range(SHIFT_VECTORS):
        inputs = dict(inputs)
        if index == 0:
            inputs.update(SHIFT_VALUES)
        for chain, port in enumerate(SCAN_IN):
            inputs[port] = int(load[chain][index])
        expect = {}
        for chain, port in enumerate(SCAN_OUT):
            character = unload[chain][index]
            if character in "LH":
                expect[port] = int(character == "H")
        pulses = {} if index == 0 else {clock: 1 for clock in CLOCKS}
        vectors.append(Vector(inputs, pulses, expect, label))
    return vectors


def capture(previous, clock, pi_values, scan_out, label):
    inputs = dict(previous)
    inputs.update(CAPTURE_FIXED)
    inputs.update(dict(zip(CAPTURE_PI, pi_values)))
    expect = {port: int(character == "H") for port, character in zip(SCAN_OUT, scan_out) if character in "LH"}
    first = Vector(inputs, {}, expect, label)
    second = Vector(dict(inputs), {clock: 1}, {}, label)
    return [first, second]

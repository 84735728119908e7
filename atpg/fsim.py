import ctypes
import hashlib
import os
import subprocess
from pathlib import Path

import numpy

HERE = Path(__file__).resolve().parent
WORD = numpy.uint64
ALL = numpy.uint64(0xFFFFFFFFFFFFFFFF)


def library(build):
    source = HERE / "fsim.cpp"
    digest = hashlib.sha256(source.read_bytes()).hexdigest()[:12]
    target = Path(build) / f"fsim_{digest}.so"
    if not target.exists():
        target.parent.mkdir(parents=True, exist_ok=True)
        subprocess.run(["g++", "-O2", "-std=c++17", "-shared", "-fPIC", "-pthread", "-o", str(target),
                        str(source)], check=True)
    return ctypes.CDLL(str(target))


def pointer(array):
    return array.ctypes.data_as(ctypes.c_void_p)


class Circuit:
    def __init__(self, kinds, fanins, build, threads):
        self.count = len(kinds)
        self.kind = numpy.array(kinds, dtype=numpy.uint8)
        starts = numpy.zeros(self.count + 1, dtype=numpy.int32)
        flat = []
        level = numpy.zeros(self.count, dtype=numpy.int32)
        fanout_count = numpy.zeros(self.count + 1, dtype=numpy.int32)
        for node, items in enumerate(fanins):
            starts[node + 1] = starts[node] + len(items)
            flat.extend(items)
            deepest = 0
            for item in items:
                if item >= node:
                    raise ValueError(f"node {node} reads node {item}, which is not ahead of it")
                deepest = max(deepest, level[item] + 1)
                fanout_count[item + 1] += 1
            level[node] = deepest
        self.fanin_start = starts
        self.fanin = numpy.array(flat, dtype=numpy.int32)
        self.level = level
        self.levels = int(level.max()) if self.count else 0
        self.fanout_start = numpy.cumsum(fanout_count).astype(numpy.int32)
        fill = self.fanout_start[:-1].copy()
        fanout = numpy.zeros(len(flat), dtype=numpy.int32)
        for node, items in enumerate(fanins):
            for item in items:
                fanout[fill[item]] = node
                fill[item] += 1
        self.fanout = fanout
        self.threads = threads
        self.lib = library(build)

    def simulate(self, one, zero):
        self.lib.simulate(self.count, pointer(self.kind), pointer(self.fanin_start), pointer(self.fanin),
                          pointer(one), pointer(zero))

    def fault_simulate(self, one, zero, valid, faults, observe, active):
        detect = numpy.zeros(len(faults.stuck), dtype=WORD)
        self.lib.fault_simulate(
            self.count, pointer(self.kind), pointer(self.fanin_start), pointer(self.fanin),
            pointer(self.fanout_start), pointer(self.fanout), pointer(self.level), self.levels,
            pointer(one), pointer(zero), ctypes.c_uint64(int(valid)),
            len(faults.stuck), pointer(faults.site_start), pointer(faults.sites), pointer(faults.stuck),
            pointer(observe), pointer(active), pointer(detect), self.threads)
        return detect

    def shift_simulate(self, input_nodes, input_values, state_nodes, next_nodes, initial,
                       observe_nodes, expected, faults, override_state=None, override_value=None):
        detect = numpy.full(len(faults.stuck), -1, dtype=numpy.int32)
        if override_state is None:
            override_state = numpy.full(len(faults.stuck), -1, dtype=numpy.int32)
            override_value = numpy.zeros(len(faults.stuck), dtype=numpy.uint8)
        self.lib.shift_simulate(
            self.count, pointer(self.kind), pointer(self.fanin_start), pointer(self.fanin),
            input_values.shape[0], len(input_nodes), pointer(input_nodes), pointer(input_values),
            len(state_nodes), pointer(state_nodes), pointer(next_nodes), pointer(initial),
            len(observe_nodes), pointer(observe_nodes), pointer(expected),
            len(faults.stuck), pointer(faults.site_start), pointer(faults.sites), pointer(faults.stuck),
            pointer(override_state), pointer(override_value), pointer(detect), self.threads)
        return detect


class FaultSites:
    def __init__(self, site_lists, stuck):
        starts = numpy.zeros(len(site_lists) + 1, dtype=numpy.int32)
        flat = []
        for index, items in enumerate(site_lists):
            starts[index + 1] = starts[index] + len(items)
            flat.extend(items)
        self.site_start = starts
        self.sites = numpy.array(flat if flat else [0], dtype=numpy.int32)
        self.stuck = numpy.array(stuck, dtype=numpy.uint8)

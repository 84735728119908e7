#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys
from dataclasses import dataclass
from multiprocessing import Pool

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import line  # noqa: E402
import make_cases  # noqa: E402
import receiver  # noqa: E402

LEAD = make_cases.LEAD_BEATS
NOISE_BITS = make_cases.NOISE_BITS
MU_SHIFTS = (0, 1, 2, 3)
PHASES = (0, 1)
FRAME_BURSTS = 12
FRAME_BYTES = 16
FRAME_GAP = 1500
FRAME_SEED = 1
PROCESSES = 4


class Failure(Exception):
    pass


# CHANNELS

@dataclass
class Channel:
    name: str
    taps: tuple
    threshold: int = 0x200

    @property
    def energy(self):
        return sum(min(tap, 255) ** 2 for tap in self.taps)


NOMINAL = line.CHANNEL_TAPS
SCALE = math.sqrt(10000 / sum(tap * tap for tap in NOMINAL))

# The exponential tail stops at 16 taps, where the energy left is under 0.1%.
CHANNELS = [
    Channel("nominal", NOMINAL),
    Channel("short", (80, 50, 30, 15, 8, 4)),
    Channel("exponential", tuple(round(60 * 0.8 ** j) for j in range(16)), threshold=300),
    Channel("scaled", tuple(round(tap * SCALE) for tap in NOMINAL), threshold=300),
]

# Stability only. The clipped channel is the nominal one at three times its
# amplitude, and line.channel clips its first sample to 255.
STRONG_CHANNELS = [
    Channel("full_scale", tuple(round(tap * 255 / NOMINAL[0]) for tap in NOMINAL)),
    Channel("clipped", tuple(3 * tap for tap in NOMINAL)),
]


def preamble_samples(channel, phase, noise_bits):
    pulses = line.line_pulses([(b"", 0, None)], LEAD, make_cases.TAIL_BEATS)
    return line.channel(pulses, taps=channel.taps, delay=phase, noise_bits=noise_bits)


def training_vectors(samples, cfg):
    return [receiver.equalize(samples, [0] * cfg.eq_taps, LEAD + j, cfg)[1] for j in range(receiver.PREAMBLE_SLOTS)]


def mode_time_constants(channel, phase):
    """Window mean of sum(x^2) and the time constants at MU_SHIFT 3 of the modes above 1% of the strongest."""
    cfg = receiver.Config()
    vectors = numpy.array(training_vectors(preamble_samples(channel, phase, 0), cfg), dtype=float)
    correlation = vectors.T @ vectors / len(vectors)
    eigenvalues = sorted(numpy.linalg.eigvalsh(correlation), reverse=True)
    modes = [value for value in eigenvalues if value >= 0.01 * eigenvalues[0]]
    return float(numpy.trace(correlation)), [2 ** 21 / value for value in modes]


def check_detection(channel, phase):
    samples = preamble_samples(channel, phase, NOISE_BITS)
    candidates, _ = receiver.detect(samples, receiver.Config(threshold=channel.threshold))
    found = [(candidate.mark, candidate.phase) for candidate in candidates]
    if found != [(LEAD, phase)]:
        raise Failure("%s phase %d: detector found %s, expected mark %d" % (channel.name, phase, found, LEAD))


# REPEATED PASSES

@dataclass
class Passes:
    history: list
    settled: bool
    rail: bool
    first_error: float
    last_error: float

    @property
    def stable(self):
        return not self.rail and self.last_error <= self.first_error


def error_rms(trace):
    return math.sqrt(sum(entry[3] ** 2 for entry in trace) / len(trace))


def at_rail(coefs, trace):
    return any(c in (2047, -2048) for c in coefs) or any(entry[1] in (1023, -1024) for entry in trace)


def repeat_passes(samples, phase, mu_shift, limit):
    """Train from the default start, then reload each result into COEF_START until it stops changing."""
    coefs, trace = receiver.train(samples, LEAD, phase, receiver.Config(mu_shift=mu_shift))
    history = [coefs]
    first_error = error_rms(trace)
    rail = at_rail(coefs, trace)
    settled = False

    # Later passes load with sample phase 0, since the half-slot shift applies to the default start only.
    while not rail and len(history) <= limit:
        start = tuple(c & 0xFFF for c in history[-1])
        coefs, trace = receiver.train(samples, LEAD, 0, receiver.Config(mu_shift=mu_shift, coef_start=start))
        rail = at_rail(coefs, trace)
        if coefs == history[-1]:
            settled = True
            break
        history.append(coefs)
    return Passes(history, settled, rail, first_error, error_rms(trace))


def distance(first, second):
    return math.sqrt(sum((a - b) ** 2 for a, b in zip(first, second)))


def outputs(samples, coefs, cfg):
    return [receiver.equalize(samples, coefs, LEAD + j, cfg)[0] for j in range(receiver.PREAMBLE_SLOTS)]


def frozen_error(samples, coefs, cfg):
    total = 0
    for j in range(receiver.PREAMBLE_SLOTS):
        y, _ = receiver.equalize(samples, coefs, LEAD + j, cfg)
        total += (receiver.training_target(LEAD + j, LEAD, cfg) - y) ** 2
    return math.sqrt(total / receiver.PREAMBLE_SLOTS)


def one_pass(job):
    channel, phase, mu_shift, limit = job
    cfg = receiver.Config()
    noisy = preamble_samples(channel, phase, NOISE_BITS)
    passes = repeat_passes(noisy, phase, mu_shift, limit)
    if not passes.settled:
        raise Failure("%s phase %d MU_SHIFT %d: no settled coefficients within %d passes"
                      % (channel.name, phase, mu_shift, limit))

    start = receiver.start_coefficients(phase, cfg)
    first = passes.history[0]
    final = passes.history[-1]
    coef_fraction = 1 - distance(first, final) / distance(start, final)

    # outputs on the noiseless preamble, the signal part of what the coefficients do
    clean = preamble_samples(channel, phase, 0)
    final_outputs = outputs(clean, final, cfg)
    output_fraction = 1 - (distance(outputs(clean, first, cfg), final_outputs)
                           / distance(outputs(clean, start, cfg), final_outputs))

    errors = [frozen_error(noisy, coefs, cfg) for coefs in (start, first, final)]
    return {"passes": passes, "coef": coef_fraction, "output": output_fraction, "errors": errors}


def smallest_stable(job):
    channel, phase, limit = job
    samples = preamble_samples(channel, phase, NOISE_BITS)
    for mu_shift in range(16):
        if repeat_passes(samples, phase, mu_shift, limit).stable:
            return mu_shift
    raise Failure("%s phase %d: no MU_SHIFT is stable" % (channel.name, phase))


# FRAMES

def frame_payloads():
    rng = random.Random(FRAME_SEED)
    return [rng.randbytes(FRAME_BYTES) for _ in range(FRAME_BURSTS)]


def frames_lost(job):
    channel, phase, mu_shift, coef_start = job
    payloads = frame_payloads()
    pulses = line.line_pulses([(payload, FRAME_GAP, None) for payload in payloads], LEAD, make_cases.TAIL_BEATS)
    samples = line.channel(pulses, taps=channel.taps, delay=phase, noise_bits=NOISE_BITS)
    cfg = receiver.Config(threshold=channel.threshold, mu_shift=mu_shift, coef_start=coef_start)
    result = receiver.receive(samples, cfg)
    delivered = {frame.data[2:] for frame in result.frames if frame.status == "good"}
    return sum(1 for payload in payloads if payload not in delivered)


# COMMAND LINE

def taps_text(taps):
    return ", ".join("%d" % tap for tap in taps)


def main():
    parser = argparse.ArgumentParser(
        description="Print what one LMS training pass achieves on the Yambol-RX reference model, "
                    "against repeated passes, with the stable step range and the frames lost per step.")
    parser.add_argument("--passes", type=int, default=1000, help="most passes to wait for settled coefficients")
    args = parser.parse_args()

    cfg = receiver.Config()
    print("EQ_TAPS %d  loop delay %d  TARGET %s  COEF_START 1024 at tap %d  noise %d bits (LFSR seed 0x%04X)"
          % (cfg.eq_taps, receiver.LOOP_DELAY, taps_text(cfg.target), cfg.eq_taps // 2, NOISE_BITS, line.LFSR_SEED))
    print()
    print("%-12s %-9s %s" % ("channel", "THRESHOLD", "taps (half-slot samples)"))
    for channel in CHANNELS + STRONG_CHANNELS:
        print("%-12s %-9d %s" % (channel.name, channel.threshold, taps_text(channel.taps)))

    # MODES
    print()
    print("Energy and LMS modes. The window mean is sum(x^2) of the 12-tap vector, averaged over the 512")
    print("training outputs of the noiseless preamble. Time constants are in updates at MU_SHIFT 3 and")
    print("halve with each step of MU_SHIFT down. The formula column is 2^21 / window mean.")
    print()
    print("%-12s %5s %7s %7s %7s  %s" % ("channel", "phase", "energy", "window", "formula", "mode time constants"))
    for channel in CHANNELS:
        for phase in PHASES:
            check_detection(channel, phase)
            window, constants = mode_time_constants(channel, phase)
            print("%-12s %5d %7d %7.0f %7.0f  %s" % (channel.name, phase, channel.energy, window, 2 ** 21 / window,
                                                    " ".join("%.0f" % value for value in constants)))

    # ONE PASS
    jobs = [(channel, phase, mu_shift, args.passes)
            for channel in CHANNELS for phase in PHASES for mu_shift in MU_SHIFTS]
    with Pool(PROCESSES) as pool:
        results = pool.map(one_pass, jobs)
        strong = pool.map(smallest_stable, [(channel, phase, args.passes)
                                            for channel in STRONG_CHANNELS for phase in PHASES])
    settled = {}
    print()
    print("One pass of 512 updates from the default start, with the model's noise. Repeated passes reload")
    print("the coefficients into COEF_START until a pass leaves them unchanged (settled after n passes).")
    print("coef = 1 - |c1 - cs| / |c0 - cs| in the Euclidean norm of the coefficients, and output is the")
    print("same ratio for the rms of the outputs on the noiseless preamble. The error rms is d - y over")
    print("the preamble with frozen coefficients c0 (start), c1 (one pass) and cs (settled). A run is")
    print("stable when no coefficient or output reaches its rail and the last pass ends with less error")
    print("than the first.")
    print()
    print("%-12s %5s %8s %7s %6s %7s  %-17s %s" % ("channel", "phase", "MU_SHIFT", "settled", "coef", "output",
                                                  "error c0 c1 cs", "stable"))
    for (channel, phase, mu_shift, _), result in zip(jobs, results):
        passes = result["passes"]
        settled[(channel.name, phase, mu_shift)] = passes.history[-1]
        print("%-12s %5d %8d %7d %5.0f%% %6.0f%%  %5.1f %5.1f %5.1f  %s"
              % (channel.name, phase, mu_shift, len(passes.history), 100 * result["coef"],
                 100 * result["output"], *result["errors"], "yes" if passes.stable else "no"))

    # STABILITY
    print()
    print("Smallest stable MU_SHIFT (repeated passes as above)")
    print()
    print("%-12s %7s %8s %8s" % ("channel", "energy", "phase 0", "phase 1"))
    smallest = {}
    for (channel, phase, mu_shift, _), result in zip(jobs, results):
        if result["passes"].stable:
            key = (channel.name, phase)
            smallest[key] = min(smallest.get(key, mu_shift), mu_shift)
    for channel in CHANNELS:
        print("%-12s %7d %8s %8s" % (channel.name, channel.energy,
                                     *(smallest.get((channel.name, phase), "none") for phase in PHASES)))
    for number, channel in enumerate(STRONG_CHANNELS):
        print("%-12s %7d %8d %8d" % (channel.name, channel.energy, *strong[2 * number:2 * number + 2]))

    # FRAMES
    configurations = [("MU_SHIFT %d" % mu_shift, mu_shift, False) for mu_shift in MU_SHIFTS]
    configurations += [("settled", 3, True)]
    frame_jobs = []
    for channel in CHANNELS:
        for _, mu_shift, from_settled in configurations:
            start = None
            if from_settled:
                start = tuple(c & 0xFFF for c in settled[(channel.name, 0, 3)])
            frame_jobs += [(channel, phase, mu_shift, start) for phase in PHASES]
    with Pool(PROCESSES) as pool:
        lost = pool.map(frames_lost, frame_jobs)
    print()
    print("Frames lost of %d (%d bursts of %d random bytes at each phase, %d dark slots apart). The"
          % (2 * FRAME_BURSTS, FRAME_BURSTS, FRAME_BYTES, FRAME_GAP))
    print("settled column loads the phase 0 settled coefficients of MU_SHIFT 3 into COEF_START and trains")
    print("at MU_SHIFT 3.")
    print()
    print("%-12s %9s" % ("channel", "THRESHOLD") + "".join(" %11s" % label for label, _, _ in configurations))
    per_channel = 2 * len(configurations)
    for number, channel in enumerate(CHANNELS):
        counts = lost[number * per_channel:(number + 1) * per_channel]
        totals = [counts[2 * k] + counts[2 * k + 1] for k in range(len(configurations))]
        print("%-12s %9d" % (channel.name, channel.threshold) + "".join(" %11d" % total for total in totals))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as fault:
        print("lms_pass: %s" % fault, file=sys.stderr)
        sys.exit(1)

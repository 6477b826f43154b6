#!/usr/bin/env python3
"""Writes the bench cases of tests/cases from a simulated tile of clusters."""

import math
import os
import random
import sys
from dataclasses import dataclass

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bce_model  # noqa: E402
import lane_math  # noqa: E402

ONE = 1 << 15
TABLE_ENTRIES = 128


@dataclass
class Tile:
    name: str
    count: int
    cycle_index: int
    seed: int
    record_base: int
    intensity_base: int
    call_base: int
    gain_step: int
    gains_first: tuple          # true G of cluster 0
    gains_last: tuple           # true G of the last cluster
    start_from_identity: bool   # run starts from the reset value of the GAIN registers
    brightness: float = 900.0
    brightness_spread: float = 0.5
    read_noise: float = 45.0
    shot_gain: float = 0.5


TILES = [
    Tile("workload", 8192 + 40, 24, 1, 0x12_3400_0F40, 0x12_5000_0A80, 0x12_6000_0FF0, 3,
         (1.06, 0.14, 0.19, 0.94), (1.04, 0.15, 0.18, 0.97), False),
    Tile("small", 100, 3, 2, 0x00_0000_1000, 0x00_0000_8000, 0x00_0000_9000, 3,
         (1.00, 0.10, 0.12, 1.00), (1.00, 0.10, 0.12, 1.00), False),
    Tile("gains", 2048 + 16 * 7 + 5, 40, 3, 0x01_0000_0000, 0x01_0010_0000, 0x01_0020_0000, 2,
         (1.25, 0.38, 0.42, 0.85), (1.05, 0.30, 0.35, 1.10), True),
    Tile("partial", 37, 0, 4, 0xFF_FFF0_0F80, 0xFF_FFF1_0000, 0xFF_FFF2_0FF0, 3,
         (1.02, 0.12, 0.15, 0.98), (1.02, 0.12, 0.15, 0.98), False),
]


def q15(value):
    return int(round(value * ONE))


def cycle_word(j0, j1, noise, q_brightness, q_phasing):
    word = (lane_math.clamp(j0, -32768, 32767) & 0xFFFF) << 48
    word |= (lane_math.clamp(j1, -32768, 32767) & 0xFFFF) << 32
    word |= lane_math.clamp(noise, 0, 65535) << 16
    word |= lane_math.clamp(q_brightness, 0, 255) << 8
    word |= lane_math.clamp(q_phasing, 0, 255)
    return word


# Per-cycle priors
def make_table(tile, rng):
    priors = []
    table = []
    for cycle in range(TABLE_ENTRIES):
        bias = (rng.uniform(-0.04, 0.04), rng.uniform(-0.04, 0.04))
        priors.append((0.5 + bias[0], 0.5 + bias[1]))
        signal = tile.brightness * 0.996 ** cycle * 0.5
        variance = tile.read_noise ** 2 + tile.shot_gain * signal
        noise = int(round(variance / 4))
        table.append(cycle_word(q15(bias[0]), q15(bias[1]), noise, 32, 16))
    return priors, table


@dataclass
class Cluster:
    brightness: float
    decay: float
    lag_rate: float
    lead_rate: float
    bases: list         # bases[t + 1] is the base of cycle t; bases[0] precedes cycle 0


def make_clusters(tile, priors, rng):
    clusters = []
    cycles = tile.cycle_index + 2
    for _ in range(tile.count):
        brightness = tile.brightness * math.exp(rng.gauss(0.0, tile.brightness_spread))
        brightness = min(max(brightness, 150.0), 6000.0)
        bases = [0]
        for cycle in range(cycles):
            prior = priors[min(cycle, TABLE_ENTRIES - 1)]
            lit0 = rng.random() < prior[0]
            lit1 = rng.random() < prior[1]
            bases.append(int(lit0) | (int(lit1) << 1))
        clusters.append(Cluster(brightness, rng.uniform(0.002, 0.006), rng.uniform(0.0015, 0.004),
                                rng.uniform(0.0005, 0.002), bases))
    return clusters


def true_gains(tile, cluster):
    share = cluster / max(tile.count - 1, 1)
    return [first + (last - first) * share for first, last in zip(tile.gains_first, tile.gains_last)]


def initial_record(cluster, rng):
    brightness = cluster.brightness * (1.0 + rng.gauss(0.0, 0.08))
    spread = (0.25 * cluster.brightness) ** 2 / 4
    cov = [[int(spread), 0, 0], [0, 160, 0], [0, 0, 160]]
    return lane_math.pack_record([int(round(brightness)), 0, 0], cov, 0)


# Two-channel intensities of one cycle
def intensities(tile, clusters, cycle, rng):
    beats = [0] * ((tile.count + 3) // 4)
    for index, cluster in enumerate(clusters):
        amplitude = cluster.brightness * (1.0 - cluster.decay) ** cycle
        lag = amplitude * min(cluster.lag_rate * cycle, 0.3)
        lead = amplitude * min(cluster.lead_rate * cycle, 0.2)
        inphase = amplitude - lag - lead
        previous = lane_math.emission(cluster.bases[cycle])
        current = lane_math.emission(cluster.bases[cycle + 1])
        following = lane_math.emission(cluster.bases[cycle + 2])
        signal = [inphase * current[c] + lag * previous[c] + lead * following[c] for c in range(2)]
        g00, g01, g10, g11 = true_gains(tile, index)
        mixed = [g00 * signal[0] + g01 * signal[1], g10 * signal[0] + g11 * signal[1]]
        counts = []
        for value in mixed:
            sigma = math.sqrt(tile.read_noise ** 2 + tile.shot_gain * max(value, 0.0))
            counts.append(lane_math.clamp(int(round(value + rng.gauss(0.0, sigma))), 0, 65535))
        beats[index // 4] |= (counts[0] | (counts[1] << 16)) << (32 * (index % 4))
    return beats


def accuracy(calls, clusters, cycle, first=0, last=None):
    last = len(calls) if last is None else min(last, len(calls))
    if last <= first:
        return float("nan")
    right = sum(1 for index in range(first, last) if calls[index] >> 6 == clusters[index].bases[cycle + 1])
    return right / (last - first)


def generate_tile(tile, directory, delay):
    rng = random.Random(tile.seed)
    priors, table = make_table(tile, rng)
    clusters = make_clusters(tile, priors, rng)
    records = [initial_record(cluster, rng) for cluster in clusters]
    identity = (ONE, 0, 0, ONE)

    # Earlier cycles of the same tile give the records their history
    gains = identity
    for cycle in range(tile.cycle_index):
        parameters = bce_model.Parameters(tile.count, cycle, tile.record_base, tile.intensity_base,
                                          tile.call_base, tile.gain_step, gains)
        result = bce_model.run(parameters, table, records, intensities(tile, clusters, cycle, rng), delay)
        records = result.records
        gains = result.gains

    if tile.start_from_identity:
        gains = identity
    parameters = bce_model.Parameters(tile.count, tile.cycle_index, tile.record_base, tile.intensity_base,
                                      tile.call_base, tile.gain_step, gains)
    beats = intensities(tile, clusters, tile.cycle_index, rng)
    result = bce_model.run(parameters, table, records, beats, delay)

    prefix = os.path.join(directory, tile.name)
    bce_model.write_parameters(prefix + ".params", parameters, f"{tile.name}, run parameters")
    bce_model.write_hex(prefix + ".table", table, 16, f"{tile.name}, cycle table")
    bce_model.write_hex(prefix + ".records", records, 32, f"{tile.name}, records before the run")
    bce_model.write_hex(prefix + ".intensities", beats, 32, f"{tile.name}, intensity beats")
    bce_model.write_expected(prefix, result)

    early = min(delay * bce_model.GAIN_BATCH, tile.count)
    qualities = sorted(call & 0x3F for call in result.calls)
    median = qualities[len(qualities) // 2]
    final = " ".join(f"{g / ONE:.3f}" for g in result.gains)
    truth = " ".join(f"{g:.3f}" for g in true_gains(tile, tile.count - 1))
    print(f"{tile.name}: {tile.count} clusters, cycle {tile.cycle_index}, "
          f"calls right {100 * accuracy(result.calls, clusters, tile.cycle_index):.2f}% "
          f"(first {early} on the initial gains: "
          f"{100 * accuracy(result.calls, clusters, tile.cycle_index, 0, early):.2f}%), "
          f"median quality {median}, final G {final}, true G at the end {truth}")


# Field limits
# Records, intensities and cycle words are drawn over the whole range of every field, which takes the lane's
# multiplier operands up to their top bits.
@dataclass
class Limits:
    name: str
    count: int
    cycle_index: int
    seed: int
    record_base: int
    intensity_base: int
    call_base: int
    gain_step: int


LIMITS = Limits("limits", 16 * 9 + 6, 101, 5, 0x00_2000_0FD0, 0x00_2001_0000, 0x00_2002_0000, 2)


def generate_limits(case, directory, delay):
    rng = random.Random(case.seed)
    table = [rng.getrandbits(64) for _ in range(TABLE_ENTRIES)]
    records = [rng.getrandbits(128) for _ in range(case.count)]
    beats = [0] * ((case.count + 3) // 4)
    for index in range(case.count):
        beats[index // 4] |= rng.getrandbits(32) << (32 * (index % 4))
    gains = (q15(rng.uniform(0.6, 1.4)), q15(rng.uniform(-0.4, 0.4)),
             q15(rng.uniform(-0.4, 0.4)), q15(rng.uniform(0.6, 1.4)))
    parameters = bce_model.Parameters(case.count, case.cycle_index, case.record_base, case.intensity_base,
                                      case.call_base, case.gain_step, gains)
    result = bce_model.run(parameters, table, records, beats, delay)

    prefix = os.path.join(directory, case.name)
    bce_model.write_parameters(prefix + ".params", parameters, f"{case.name}, run parameters")
    bce_model.write_hex(prefix + ".table", table, 16, f"{case.name}, cycle table")
    bce_model.write_hex(prefix + ".records", records, 32, f"{case.name}, records before the run")
    bce_model.write_hex(prefix + ".intensities", beats, 32, f"{case.name}, intensity beats")
    bce_model.write_expected(prefix, result)

    final = " ".join(f"{g / ONE:.3f}" for g in result.gains)
    print(f"{case.name}: {case.count} clusters, cycle {case.cycle_index}, fields over their whole range, "
          f"final G {final}")


def generate(directory, delay):
    os.makedirs(directory, exist_ok=True)
    for tile in TILES:
        generate_tile(tile, directory, delay)
    generate_limits(LIMITS, directory, delay)


def main():
    repository = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    directory = sys.argv[1] if len(sys.argv) > 1 else os.path.join(repository, "tests", "cases")
    generate(directory, bce_model.gain_delay_batches())
    return 0


if __name__ == "__main__":
    sys.exit(main())

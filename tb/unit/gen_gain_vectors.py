#!/usr/bin/env python3
"""Runs of lane innovations and their expected gain sets for the gain filter bench."""
import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import lane_math  # noqa: E402

W18_MAX = lane_math.W18_MAX
W18_MIN = lane_math.W18_MIN


def field(value, width):
    return value & ((1 << width) - 1)


def pack(values):
    """Four 18-bit values, the first at the low end."""
    word = 0
    for index, value in enumerate(values):
        word |= field(value, 18) << (18 * index)
    return word


def ordinary_innovation(rng, error):
    u0 = rng.randint(1000, 40000)
    u1 = rng.randint(1000, 40000)
    if rng.random() < 0.3:
        u0 = -u0
    v0 = lane_math.sat(int(error[0][0] * u0 + error[0][1] * u1) + rng.randint(-3000, 3000))
    v1 = lane_math.sat(int(error[1][0] * u0 + error[1][1] * u1) + rng.randint(-3000, 3000))
    return v0, v1, u0, u1


def extreme_value(rng):
    return rng.choice([W18_MIN, W18_MIN + 1, W18_MAX, W18_MAX - 1, 0, 1, -1,
                       rng.randint(W18_MIN, W18_MAX)])


def extreme_innovation(rng):
    choice = rng.randrange(4)
    if choice == 0:
        return tuple(extreme_value(rng) for _ in range(4))
    if choice == 1:
        # n far below 2^16
        return (rng.randint(-300, 300), rng.randint(-300, 300), rng.randint(-20, 20), rng.randint(-20, 20))
    if choice == 2:
        return (W18_MIN, W18_MAX, W18_MIN, W18_MIN)
    return tuple(rng.randint(W18_MIN, W18_MAX) for _ in range(4))


def ordinary_gains(rng):
    return (rng.randint(26000, 40000), rng.randint(-6000, 6000),
            rng.randint(-6000, 6000), rng.randint(26000, 40000))


def extreme_gains(rng):
    return rng.choice([
        (W18_MAX, W18_MIN, W18_MAX, W18_MAX),
        (W18_MIN, W18_MIN, W18_MIN, W18_MIN),
        (0, 0, 0, 0),
        (1, 0, 0, 1),
        (32768, 32768, 32768, 32768),
        (W18_MAX, 0, 0, W18_MAX),
        tuple(rng.randint(W18_MIN, W18_MAX) for _ in range(4)),
    ])


def quiet_innovation(rng):
    """A dark cluster: n of a whole batch of these stays near or below 2^16."""
    return (rng.randint(-2000, 2000), rng.randint(-2000, 2000), rng.randint(-64, 64), rng.randint(-64, 64))


class Stream:
    """Innovations of one drifting tile, cluster by cluster."""

    def __init__(self, rng, extreme, quiet=False):
        self.rng = rng
        self.extreme = extreme
        self.quiet = quiet
        self.error = [[rng.uniform(-0.2, 0.2) for _ in range(2)] for _ in range(2)]

    def take(self, count):
        values = []
        for _ in range(count):
            if self.quiet:
                values.append(quiet_innovation(self.rng))
            elif self.extreme and self.rng.random() < 0.5:
                values.append(extreme_innovation(self.rng))
            else:
                values.append(ordinary_innovation(self.rng, self.error))
        return values


def run_lines(count, step, gains, innovations):
    """Header, expected W0 and W of every batch but the last, final G, innovations."""
    batches = (count + 15) // 16
    lines = [count, step, pack(gains)]
    inverses = []
    if count:
        inverses.append(lane_math.invert_gains(gains))
    for batch in range(batches):
        gains = lane_math.filter_update(gains, innovations[16 * batch:16 * batch + 16], step)
        if batch < batches - 1:
            inverses.append(lane_math.invert_gains(gains))
    lines.append(pack(gains))
    lines.append(len(inverses))
    lines.extend(pack(inverse) for inverse in inverses)
    lines.extend(pack(innovation) for innovation in innovations)
    return lines


def suite(name, rng):
    runs = []
    if name == "long":
        stream = Stream(rng, False)
        runs.append((16 * 120 + 9, 3, ordinary_gains(rng), stream.take(16 * 120 + 9)))
        stream = Stream(rng, False)
        runs.append((16 * 60, 0, ordinary_gains(rng), stream.take(16 * 60)))
        stream = Stream(rng, True)
        runs.append((16 * 40 + 15, 15, extreme_gains(rng), stream.take(16 * 40 + 15)))
    elif name == "prefix":
        # One stream cut after every batch count, so that each G of it is read back as a final G
        stream = Stream(rng, False)
        gains = ordinary_gains(rng)
        innovations = stream.take(16 * 24)
        for batches in range(1, 25):
            runs.append((16 * batches, 2, gains, innovations[:16 * batches]))
    elif name == "partial":
        runs.append((0, 4, ordinary_gains(rng), []))
        for batches in (0, 1, 3, 7):
            for rest in range(16):
                count = 16 * batches + rest
                if count == 0:
                    continue
                stream = Stream(rng, rest % 3 == 0)
                gains = extreme_gains(rng) if rest % 5 == 0 else ordinary_gains(rng)
                runs.append((count, rng.randrange(16), gains, stream.take(count)))
        runs.append((0, 1, extreme_gains(rng), []))
    elif name == "extreme":
        for _ in range(4):
            count = rng.randint(16 * 8, 16 * 14)
            stream = Stream(rng, False, quiet=True)
            runs.append((count, rng.randrange(16), ordinary_gains(rng), stream.take(count)))
        for _ in range(12):
            count = rng.randint(1, 16 * 14)
            stream = Stream(rng, True)
            runs.append((count, rng.randrange(16), extreme_gains(rng), stream.take(count)))
    elif name == "abort":
        for _ in range(10):
            count = rng.randint(16 * 8, 16 * 20)
            stream = Stream(rng, False)
            runs.append((count, rng.randrange(1, 8), ordinary_gains(rng), stream.take(count)))
    else:
        raise SystemExit(f"unknown suite {name}")
    return runs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--suite", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    arguments = parser.parse_args()

    rng = random.Random(f"{arguments.suite}-{arguments.seed}")
    runs = suite(arguments.suite, rng)
    lines = [len(runs)]
    for count, step, gains, innovations in runs:
        lines.extend(run_lines(count, step, gains, innovations))

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.out, "w", encoding="ascii") as handle:
        for value in lines:
            handle.write(f"{value:018x}\n")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Random clusters and their expected lane_step results for the lane datapath bench."""
import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import lane_math  # noqa: E402


def signed_field(value, width):
    return value & ((1 << width) - 1)


def pick(rng, choices):
    """One value from weighted (weight, generator) pairs."""
    total = sum(weight for weight, _ in choices)
    point = rng.uniform(0, total)
    for weight, make in choices:
        point -= weight
        if point <= 0:
            return make()
    return choices[-1][1]()


def signed16(rng):
    return pick(rng, [
        (4, lambda: rng.randint(-32768, 32767)),
        (4, lambda: rng.randint(-2000, 2000)),
        (1, lambda: rng.choice([-32768, -32767, 32767, 32766, 0, -1, 1])),
    ])


def cycle_word(rng):
    j0 = pick(rng, [(3, lambda: rng.randint(-8192, 8192)), (3, lambda: signed16(rng)),
                    (1, lambda: rng.choice([-32768, 32767]))])
    j1 = pick(rng, [(3, lambda: rng.randint(-8192, 8192)), (3, lambda: signed16(rng)),
                    (1, lambda: rng.choice([-32768, 32767]))])
    r = pick(rng, [(3, lambda: rng.randint(0, 65535)), (3, lambda: rng.randint(0, 2000)),
                   (1, lambda: rng.choice([0, 1, 65535]))])
    q_a = rng.choice([0, 255, rng.randint(0, 255), rng.randint(0, 16)])
    q_pq = rng.choice([0, 255, rng.randint(0, 255), rng.randint(0, 16)])
    return (signed_field(j0, 16) << 48) | (signed_field(j1, 16) << 32) | (r << 16) | (q_a << 8) | q_pq


def covariance(rng, diagonal):
    if diagonal:
        return pick(rng, [(3, lambda: rng.randint(0, 8191)), (3, lambda: rng.randint(0, 300)),
                          (1, lambda: rng.choice([0, 1, 8191, 8190]))])
    return signed_field(pick(rng, [(3, lambda: rng.randint(-4096, 4095)), (3, lambda: rng.randint(-200, 200)),
                                   (1, lambda: rng.choice([-4096, 4095, 0, -1]))]), 13)


def record_word(rng):
    amp = pick(rng, [(3, lambda: rng.randint(0, 65535)), (3, lambda: rng.randint(500, 20000)),
                     (1, lambda: rng.choice([0, 1, 65535]))])
    lag = signed16(rng)
    lead = signed16(rng)
    word = amp | (signed_field(lag, 16) << 16) | (signed_field(lead, 16) << 32)
    word |= covariance(rng, True) << 48
    word |= covariance(rng, True) << 61
    word |= covariance(rng, True) << 74
    word |= covariance(rng, False) << 87
    word |= covariance(rng, False) << 100
    word |= covariance(rng, False) << 113
    word |= rng.randint(0, 3) << 126
    return word


def gains(rng):
    def near(center, spread):
        return max(-131072, min(131071, center + rng.randint(-spread, spread)))
    return pick(rng, [
        (4, lambda: (near(32768, 4000), near(0, 3000), near(0, 3000), near(32768, 4000))),
        (2, lambda: tuple(rng.randint(-131072, 131071) for _ in range(4))),
        (1, lambda: tuple(rng.choice([-131072, 131071, 0, 65536]) for _ in range(4))),
    ])


def intensities(rng, record, gain):
    """Mostly a plausible signal for a random base, so that every call occurs."""
    (amp, lag, lead), _, _ = lane_math.unpack_record(record)
    def plausible():
        base = rng.randint(0, 3)
        lit = lane_math.emission(base)
        return tuple(max(0, min(65535, (amp if lit[c] else 0) + rng.randint(-300, 300))) for c in range(2))
    return pick(rng, [
        (4, plausible),
        (2, lambda: (rng.randint(0, 65535), rng.randint(0, 65535))),
        (1, lambda: (rng.choice([0, 65535]), rng.choice([0, 65535]))),
    ])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=6000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default=str(ROOT / "build" / "r1" / "lane"))
    args = parser.parse_args()

    rng = random.Random(args.seed)
    exponents = set()
    raised = [0]
    reciprocal = lane_math.reciprocal

    def watched_reciprocal(value):
        raised[0] += value == 1 << 16
        exponents.add(lane_math.msb(value))
        return reciprocal(value)

    lane_math.reciprocal = watched_reciprocal
    stimulus = []
    expect = []
    calls = [0, 0, 0, 0]
    clamps = {"quality 63": 0, "quality below 63": 0, "amp clamped": 0, "covariance clamped": 0,
              "innovation saturated": 0}
    cycle = cycle_word(rng)
    for index in range(args.count):
        if index % 150 == 0:
            cycle = cycle_word(rng)
        record = record_word(rng)
        gain = gains(rng)
        intensity = intensities(rng, record, gain)
        gap = pick(rng, [(6, lambda: 0), (3, lambda: rng.randint(1, 9)), (1, lambda: rng.randint(10, 40))])
        if (index // 400) % 2 == 0:
            gap = 0

        new_record, call_byte, innovation = lane_math.lane_step(
            record, intensity, gain, lane_math.unpack_cycle(cycle))

        calls[call_byte >> 6] += 1
        clamps["quality 63" if call_byte & 63 == 63 else "quality below 63"] += 1
        if new_record & 0xFFFF in (0, 0xFFFF):
            clamps["amp clamped"] += 1
        fields = [(new_record >> low) & 0x1FFF for low in (48, 61, 74, 87, 100, 113)]
        if any(value in (0x1FFF, 0x1000, 0x0FFF) for value in fields):
            clamps["covariance clamped"] += 1
        if any(value in (lane_math.W18_MAX, lane_math.W18_MIN) for value in innovation):
            clamps["innovation saturated"] += 1

        intensity_word = intensity[0] | (intensity[1] << 16)
        gain_word = 0
        for position, value in enumerate(gain):
            gain_word |= signed_field(value, 18) << (18 * position)
        innovation_word = 0
        for position, value in enumerate(innovation):
            innovation_word |= signed_field(value, 18) << (18 * position)

        stimulus.append((gap << 296) | (cycle << 232) | (record << 104) | (intensity_word << 72) | gain_word)
        expect.append((new_record << 80) | (call_byte << 72) | innovation_word)

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(f"{out}_stimulus.hex").write_text("".join(f"{value:076x}\n" for value in stimulus))
    pathlib.Path(f"{out}_expect.hex").write_text("".join(f"{value:052x}\n" for value in expect))
    pathlib.Path(f"{out}_count.hex").write_text(f"{args.count:08x}\n")
    print(f"{args.count} clusters, calls G C T A = {calls}")
    for name, value in clamps.items():
        print(f"  {name}: {value}")
    print(f"  determinant at its floor: {raised[0]}, exponents {min(exponents)} to {max(exponents)}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import channel
from check_model import orthogonal_channel, sent_bits
from detector_lane import MODULATIONS, Format, detect, rotate
from qr_engine import RangeStats, factor, inverse_sqrt

TONES = 200


def float_rotation(h, y, streams):
    # floating-point Gram-Schmidt of the integer estimates
    columns = []
    diagonal = []
    for j in range(streams):
        v = [complex(*h[i][j]) for i in range(4)]
        for u in columns:
            projection = sum(u[i].conjugate() * v[i] for i in range(4))
            v = [v[i] - projection * u[i] for i in range(4)]
        norm = math.sqrt(sum(abs(x) ** 2 for x in v))
        diagonal.append(norm)
        columns.append([x / norm for x in v])
    received = [complex(*value) for value in y]
    return [sum(columns[k][i].conjugate() * received[i] for i in range(4)) / diagonal[k] for k in range(streams)]


def bit_errors(rng, code, streams, build, survivors):
    errors = 0
    total = 0
    worst = 0.0
    for _ in range(TONES):
        fmt = Format(streams, [code] * streams, [0] * streams)
        h = build(rng, fmt)
        symbols = channel.random_symbols(rng, fmt)
        y = channel.receive(h, symbols, 0.0, rng)
        factors = factor(h)
        ideal = float_rotation(h, y, streams)
        for k, z in enumerate(rotate(y, factors, streams)):
            worst = max(worst, abs(complex(*z) / 64 - ideal[k]))
        for bit, value in zip(sent_bits(symbols, fmt), detect(y, factors, fmt, survivors)):
            total += 1
            errors += value == 0 or (value < 0) != (bit == 1)
    return errors / total, worst


def backed_off(rng, fmt):
    # unitary channel with y 12 dB below full scale, as in the top-level cases
    gain = 2047 / 4 / math.sqrt(fmt.streams)
    return channel.quantize(channel.normalized(channel.unitary(rng), fmt, gain))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--k", type=int, required=True, help="survivor count of the K-best search")
    arguments = parser.parse_args()

    worst = 0.0
    for energy in range(2**14, 2**16):
        y, s, _ = inverse_sqrt(energy)
        worst = max(worst, abs(y * 2.0 ** -(s + 11) * math.sqrt(energy) - 1))
    print(f"inverse square root: largest relative error {worst:.2e} over every mantissa")

    rng = random.Random(21)
    stats = RangeStats()
    for _ in range(20000):
        limit = rng.choice([2047, 2048 >> rng.randrange(12)])
        h = [[(rng.randint(-limit, limit - 1), rng.randint(-limit, limit - 1)) for _ in range(4)] for _ in range(4)]
        factor(h, stats)
    print("QR internal peaks over 20000 random channels: " + ", ".join(f"{k} {v}" for k, v in sorted(stats.peak.items())))

    print()
    print(f"noiseless bit error rate, K = {arguments.k}, {TONES} tones per entry, largest rotation error in symbol units")
    print(f"{'modulation':<10} {'channel':<12}" + "".join(f"{f'{s} stream' + ('s' if s > 1 else ''):>18}" for s in range(1, 5)))
    for code, (name, _, _) in MODULATIONS.items():
        for label, build in (("unitary", backed_off), ("orthogonal", orthogonal_channel)):
            cells = []
            for streams in range(1, 5):
                rate, error = bit_errors(rng, code, streams, build, arguments.k)
                cells.append(f"{rate:9.4f} {error:7.3f}")
            print(f"{name:<10} {label:<12}" + "".join(f"{cell:>18}" for cell in cells))


if __name__ == "__main__":
    main()

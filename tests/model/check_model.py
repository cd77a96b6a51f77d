#!/usr/bin/env python3
import itertools
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import channel
import demod
import detector_lane
from demod import Packet, Vector
from detector_lane import MODULATIONS, Format, children, detect, increment
from fixed import rnd, sat, sat_symmetric
from qr_engine import LUT, P_ENTRIES, Factors, factor, inverse_sqrt, pack, unpack

# phase-rotated Hadamard rows, exactly orthogonal in integers
HADAMARD = [[1, 1, 1, 1], [1, -1, 1, -1], [1, 1, -1, -1], [1, -1, -1, 1]]
PHASES = [(1, 0), (0, 1), (-1, 0), (0, -1)]


class CheckFailed(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise CheckFailed(message)


def gray_label(a, size):
    # kept apart from the model, so a fault in its Gray code shows
    width = int(math.log2(size))
    u = (a + size - 1) // 2
    label = u ^ (u >> 1)
    return [int(bit) for bit in format(label, f"0{width}b")]


def sent_bits(symbols, fmt):
    bits = []
    for k in range(fmt.streams):
        _, size_i, size_q = MODULATIONS[fmt.modulations[k]]
        bits += gray_label(symbols[k][0], size_i)
        if size_q > 1:
            bits += gray_label(symbols[k][1], size_q)
    return bits


def orthogonal_channel(rng, fmt):
    rows = list(range(4))
    columns = list(range(4))
    rng.shuffle(rows)
    rng.shuffle(columns)
    row_phase = [complex(*rng.choice(PHASES)) for _ in range(4)]
    column_phase = [complex(*rng.choice(PHASES)) for _ in range(4)]
    matrix = [[row_phase[i] * column_phase[j] * HADAMARD[rows[i]][columns[j]] for j in range(4)] for i in range(4)]
    unit = [[(int(x.real), int(x.imag)) if j < fmt.streams else (0, 0) for j, x in enumerate(row)] for row in matrix]
    scale = 2047 // channel.peak(unit, fmt)
    return [[(re * scale, im * scale) for re, im in row] for row in unit]


# FIXED POINT

def check_rounding():
    expect(rnd(3, 1) == 2 and rnd(-3, 1) == -1 and rnd(-5, 2) == -1, "halves must round up")
    expect(rnd(-7, 0) == -7, "a shift of 0 must keep the value")
    expect(sat(5000, 13) == 4095 and sat(-5000, 13) == -4096, "sat13 range")
    expect(sat_symmetric(-40, 6) == -31 and sat_symmetric(-512, 10) == -511, "symmetric clamps")


def check_lut():
    for t in range(16, 64):
        expect(LUT[t - 16] == round(32768 / math.sqrt((t + 0.5) / 16)), f"LUT entry {t}")


def check_inverse_sqrt():
    rng = random.Random(11)
    energies = [1, 2, 3, 2**14 - 1, 2**14, 2**16 - 1, 2**16, 2**25] + [rng.randrange(1, 2**26) for _ in range(2000)]
    for energy in energies:
        y, s, m = inverse_sqrt(energy)
        expect(2**14 <= m < 2**16, f"m out of range for n = {energy}")
        expect(y <= 2**11, f"Y above 2048 for n = {energy}")
        expect(abs(y * 2.0 ** -(s + 11) * math.sqrt(energy) - 1) < 8e-4, f"1/sqrt error for n = {energy}")


# LAYOUTS

def check_factor_word():
    rng = random.Random(12)
    for _ in range(200):
        factors = Factors()
        for c in range(4):
            factors.G[c] = [(rng.randint(-512, 511), rng.randint(-512, 511)) for _ in range(4)]
            factors.S[c] = rng.randint(-3, 12)
            factors.W[c] = rng.randrange(256)
        for pair in P_ENTRIES:
            factors.Rp[pair] = (rng.randint(-2048, 2047), rng.randint(-2048, 2047))
        expect(unpack(pack(factors)) == factors, "factor word round trip")

    # field positions
    probe = Factors()
    probe.Rp[(0, 1)] = (1, 0)
    probe.Rp[(2, 3)] = (0, -1)
    probe.W[2] = 0xFF
    probe.S[1] = 0x9
    probe.G[3][2] = (0, -1)
    beats = pack(probe)
    zero_exponent = 3 << 80
    expect(beats[0] == (1 << 92) | zero_exponent, "Rp[0][1] I at P bit 0")
    expect(beats[1] == (0x9 + 3) << 80, "S + 3 at bits 83:80")
    expect(beats[2] == (0xFF << 84) | zero_exponent, "W at bits 91:84")
    expect(beats[3] == (0xFFF << 116) | (0x3FF << 50) | zero_exponent, "Rp[2][3] Q at P bits 143:132, G Q at 19:10")


def check_port_layouts():
    rng = random.Random(13)
    h = [[(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(4)] for _ in range(4)]
    expect(demod.parse_hest(demod.hest_beats(h)) == h, "estimate beats round trip")
    probe = [[(0, 0)] * 4 for _ in range(4)]
    probe[1][1] = (-1, 0)  # entry 5 straddles beats 0 and 1
    expect(demod.hest_beats(probe) == [0xFF << 120, 0xF, 0], "estimate entry 5 at E[131:120]")

    vector = Vector(1234 % 2048, [(-1, 2), (3, -4), (2047, -2048), (0, 1)], True, 0xABCDE)
    beat = demod.rx_beat(vector)
    expect(demod.parse_vector_data(beat & (2**96 - 1)) == vector.y, "vector samples round trip")
    expect((beat >> 96) & 0x7FF == vector.index and (beat >> 107) & 1 == 1, "index and end-of-packet bits")

    fmt = Format(3, [5, 0, 2], [15, 1, 7])
    word = fmt.word()
    expect(word & 3 == 2 and (word >> 2) & 7 == 5 and (word >> 5) & 15 == 15, "FORMAT stream 0 fields")
    expect((word >> 16) & 7 == 2 and (word >> 19) & 15 == 7, "FORMAT stream 2 fields")
    parsed = Format.from_word(word | 3 << 23)
    expect(parsed.modulations == fmt.modulations and parsed.shifts == fmt.shifts and parsed.spare == 3 << 23,
           "FORMAT round trip keeps unused fields apart")


# QR ENGINE

def check_columns():
    rng = random.Random(14)
    for _ in range(100):
        h = [[(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(4)] for _ in range(4)]
        zero = rng.randrange(4)
        for i in range(4):
            h[i][zero] = (0, 0)
        factors = factor(h)
        expect(factors.G[zero] == [(0, 0)] * 4 and factors.W[zero] == 0 and factors.S[zero] == 0,
               "a zero column must give zero factors")
        expect(all(factors.Rp[(k, zero)] == (0, 0) for k in range(zero)), "no coupling into a zero column")

        # small used columns against full-scale unused ones
        streams = rng.randint(1, 3)
        scale = 2048 >> rng.randrange(1, 9)
        h = [[(rng.randint(-scale, scale - 1), rng.randint(-scale, scale - 1)) if j < streams else (0, 0)
              for j in range(4)] for i in range(4)]
        factors = factor(h)
        changed = [[h[i][j] if j < streams else (rng.randint(-2048, 2047), rng.randint(-2048, 2047))
                    for j in range(4)] for i in range(4)]
        other = factor(changed)
        same = all(other.G[k] == factors.G[k] and other.S[k] == factors.S[k] and other.W[k] == factors.W[k]
                   for k in range(streams))
        same = same and all(other.Rp[(k, j)] == factors.Rp[(k, j)] for k, j in P_ENTRIES if j < streams)
        expect(same, "columns beyond the stream count changed earlier factors")

        fmt = Format(streams, [rng.randrange(6) for _ in range(streams)], [6] * streams)
        y = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(4)]
        expect(detect(y, factors, fmt, 8) == detect(y, other, fmt, 8), "soft bits changed by an unused column")


# DETECTOR LANE

def check_children_order():
    for size in (2, 4, 8, 16, 32):
        for c in range(-16 * (size + 3), 16 * (size + 3), 3):
            for weight in (0, 1, 64, 255):
                order = list(children(c, size, weight, 1000))
                expect(sorted(order) == list(range(-(size - 1), size, 2)), f"children of c = {c}, M = {size}")
                metric = [detector_lane.child_metric(1000, weight, c, a) for a in order]
                expect(metric == sorted(metric), f"children not in order of metric, c = {c}, w = {weight}")
    expect(list(children(123, 1)) == [0], "BPSK Q level has one child")
    expect(list(children(16, 4, 100)) == [1, -1, 3, -3], "equal metric must take lo")
    expect(list(children(-40, 8, 0)) == [-3, -5, -7, -1, 1, 3, 5, 7], "zero weight takes lo to the edge")


def check_tie_and_cap_rules():
    # zero weights make every child equal, so the lowest parent must win each tie
    flat = Factors()
    fmt = Format(1, [1], [0])
    paths = detector_lane.search([(0, 0)], [0], flat, fmt, 3)
    order = [symbols[0] for _, symbols in paths]
    expect(order == [(1, 1), (1, -1), (-1, 1)], f"tie order {order}")

    # a far centre on full weight must stop at the metric's ceiling
    steep = Factors()
    steep.W = [255] * 4
    fmt = Format(1, [1], [0])
    paths = detector_lane.search([(8191, 8191)], [255], steep, fmt, 4)
    expect([metric for metric, _ in paths][0] == 2**20 - 1, "metric must saturate at 2**20 - 1")


def exhaustive_soft_bits(y, factors, fmt):
    # max-log over every symbol vector, written apart from the tree search
    z = detector_lane.rotate(y, factors, fmt.streams)
    w = detector_lane.weights(factors, fmt.streams)
    axes = []
    for k in range(fmt.streams):
        _, size_i, size_q = MODULATIONS[fmt.modulations[k]]
        axes.append([(a, b) for a in range(-(size_i - 1), size_i, 2)
                     for b in (range(-(size_q - 1), size_q, 2) if size_q > 1 else [0])])
    leaves = []
    for symbols in itertools.product(*axes):
        metric = 0
        for k in reversed(range(fmt.streams)):
            centre = detector_lane.center(z, factors, list(symbols), k, fmt.streams)
            for dimension in (0, 1):
                metric = min(metric + increment(w[k], centre[dimension], symbols[k][dimension]), 2**20 - 1)
        leaves.append((metric, list(symbols)))
    return detector_lane.soft_bits(leaves, fmt)


def check_exhaustive():
    rng = random.Random(15)
    formats = [Format(1, [2], [5]), Format(2, [1, 1], [4, 6]), Format(2, [0, 2], [3, 5]), Format(3, [0, 1, 0], [5] * 3)]
    for fmt in formats:
        leaves = 1
        for code in fmt.modulations:
            _, size_i, size_q = MODULATIONS[code]
            leaves *= size_i * size_q
        for _ in range(40):
            h, gain = channel.fitted_channel(channel.gaussian_matrix(rng), fmt)
            y = channel.receive(h, channel.random_symbols(rng, fmt), channel.noise_sigma(gain, 6), rng)
            factors = factor(h)
            expect(detect(y, factors, fmt, leaves) == exhaustive_soft_bits(y, factors, fmt),
                   f"K-best with K = {leaves} differs from the exhaustive search")


def noiseless_recovery(code, tones=25, seed=16):
    rng = random.Random(seed + code)
    for streams in range(1, 5):
        for _ in range(tones):
            fmt = Format(streams, [code] * streams, [rng.randint(0, 3) for _ in range(streams)])
            if code == 5:
                h = orthogonal_channel(rng, fmt)
            else:
                h, _ = channel.fitted_channel(channel.unitary(rng), fmt)
            symbols = channel.random_symbols(rng, fmt)
            y = channel.receive(h, symbols, 0.0, rng)
            soft = detect(y, unpack(pack(factor(h))), fmt, 8)
            for bit, value in zip(sent_bits(symbols, fmt), soft):
                expect(value != 0 and (value < 0) == (bit == 1),
                       f"{MODULATIONS[code][0]} with {streams} streams lost a bit")


def check_wrong_gray_is_caught():
    # a model with the Gray code's last bit flipped must fail the recovery check
    original = detector_lane.gray
    detector_lane.gray = lambda u: original(u) ^ 1
    try:
        noiseless_recovery(2, tones=5)
    except CheckFailed:
        return
    finally:
        detector_lane.gray = original
    raise CheckFailed("a flipped Gray bit went unnoticed")


# PACKET MODEL

def check_packet():
    rng = random.Random(17)
    fmt = Format(4, [5, 5, 5, 0], [6] * 4)  # 31 soft bits, four beats
    h, _ = channel.fitted_channel(channel.unitary(rng), fmt)
    vectors = [Vector(t % 4, channel.receive(h, channel.random_symbols(rng, fmt), 0.0, rng)) for t in range(8)]
    vectors[2].index = 4
    vectors[3].end_of_packet = True
    first = Packet(4, 2, fmt, [h] * 4, vectors)

    short = Format(1, [0], [0])
    second = Packet(2, 1, short, [h] * 2, [Vector(0, [(0, 0)] * 4), Vector(5, [(0, 0)] * 4, True)])
    result = demod.run([first, second], 8)

    expect(len(result.llr) == 8 * 4 + 2, "beats per tone")
    expect(result.index_errors == 2 and result.eop_errors == 1 and result.packets == 2, "counters")
    flags = [beat >> 60 for beat in result.llr]
    expect(flags[:4] == [1, 0, 0, 2], "first and last beat of a tone")
    expect(flags[8:12] == [5, 4, 4, 6] and all(beat & (2**60 - 1) == 0 for beat in result.llr[8:12]),
           "an error tone carries zero soft bits and the error flag on every beat")
    expect(flags[31] == 0xA and flags[32] == 3 and flags[33] == 0xF, "last beat of each packet")
    expect(result.llr[3] >> 6 == 1 << 55, "unused fields of a last beat are zero")


def main():
    checks = [
        ("rounding and saturation", check_rounding),
        ("inverse square root table", check_lut),
        ("inverse square root accuracy", check_inverse_sqrt),
        ("factor word fields", check_factor_word),
        ("port beat layouts", check_port_layouts),
        ("zero and unused columns", check_columns),
        ("child order", check_children_order),
        ("tie and ceiling rules", check_tie_and_cap_rules),
        ("K-best against exhaustive search", check_exhaustive),
    ]
    for code, (name, _, _) in MODULATIONS.items():
        checks.append((f"noiseless {name}, 1 to 4 streams", lambda code=code: noiseless_recovery(code)))
    checks += [
        ("flipped Gray bit is caught", check_wrong_gray_is_caught),
        ("packet flags and counters", check_packet),
    ]

    passed = 0
    failed = 0
    for name, check in checks:
        try:
            check()
        except Exception as error:  # any exception is a failure, never a skip
            failed += 1
            print(f"FAIL {name}: {error}")
        else:
            passed += 1
            print(f"pass {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

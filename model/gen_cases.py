#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

import channel
from fixed import cmul, sat
import demod
from demod import Packet, Vector
from detector_lane import METRIC_MAX, MODULATIONS, Format, detect, rotate, search, symbol_bits, weights
from qr_engine import Factors, P_ENTRIES, factor, pack, unpack

UNIT_TONES = 400
SYNTHETIC_TONES = 40

# signal-to-noise ratios in dB, None is noiseless
NOISE_LEVELS = [None, 45, 35, 25, 15, 5, -5]


def write_hex(path, values, digits, command):
    with open(path, "w") as handle:
        handle.write(f"// written by {command}\n")
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def random_format(rng, streams=None, spare=False):
    streams = streams or rng.randint(1, 4)
    modulations = [rng.randrange(6) for _ in range(streams)]
    shifts = [rng.choice([0, 15, rng.randint(0, 15)] + [rng.randint(4, 10)] * 3) for _ in range(streams)]
    unused = 0
    if spare:
        for k in range(streams, 4):
            unused |= rng.randrange(6) << (7 * k + 2) | rng.randrange(16) << (7 * k + 5)
    return Format(streams, modulations, shifts, unused)


def integer_matrix(rng, limit):
    return [[(rng.randint(-limit, limit), rng.randint(-limit, limit)) for _ in range(4)] for _ in range(4)]


def random_y(rng, limit=2048):
    return [(rng.randint(-limit, limit - 1), rng.randint(-limit, limit - 1)) for _ in range(4)]


# UNIT CASES

def unit_tone(rng, number):
    fmt = random_format(rng, spare=number % 5 == 0)
    kind = number % 10
    snr = rng.choice(NOISE_LEVELS)

    if kind in (0, 1, 2):
        # Rayleigh channel at a random fraction of full scale
        h, gain = channel.fitted_channel(channel.gaussian_matrix(rng), fmt)
        scale = rng.choice([1.0, 0.5, 2.0 ** -rng.uniform(0, 6)])
        h = channel.quantize([[complex(*x) * scale for x in row] for row in h])
        y = channel.receive(h, channel.random_symbols(rng, fmt), channel.noise_sigma(gain * scale, snr), rng)
    elif kind == 3:
        h, gain = channel.fitted_channel(channel.unitary(rng), fmt)
        y = channel.receive(h, channel.random_symbols(rng, fmt), channel.noise_sigma(gain, snr), rng)
    elif kind == 4:
        # zero column inside the stream count, sometimes all of them
        h, gain = channel.fitted_channel(channel.gaussian_matrix(rng), fmt)
        zeroed = range(4) if rng.random() < 0.2 else [rng.randrange(fmt.streams)]
        h = [[(0, 0) if j in zeroed else h[i][j] for j in range(4)] for i in range(4)]
        y = channel.receive(h, channel.random_symbols(rng, fmt), channel.noise_sigma(gain, snr), rng)
    elif kind == 5:
        # tiny estimates, few energy bits
        h = integer_matrix(rng, rng.choice([1, 2, 3]))
        y = channel.receive(h, channel.random_symbols(rng, fmt), rng.choice([0.0, 1.0, 4.0]), rng)
    elif kind == 6:
        # full-scale estimates and received values
        pattern = rng.randrange(3)
        if pattern == 0:
            h = [[(-2048, -2048)] * 4 for _ in range(4)]
        elif pattern == 1:
            h = [[(rng.choice([-2048, 2047]), rng.choice([-2048, 2047])) for _ in range(4)] for _ in range(4)]
        else:
            h = integer_matrix(rng, 2047)
        y = random_y(rng)
    elif kind == 7:
        # dependent columns leave a residual of rounding noise
        h, gain = channel.fitted_channel(channel.gaussian_matrix(rng), fmt)
        source = rng.randrange(3)
        target = rng.randrange(source + 1, 4)
        h = [[h[i][source] if j == target else h[i][j] for j in range(4)] for i in range(4)]
        y = channel.receive(h, channel.random_symbols(rng, fmt), channel.noise_sigma(gain, snr), rng)
    elif kind == 8:
        # ties: zero input, or a scaled identity with y between grid points
        gain = rng.choice([16, 64, 256])
        h = [[(gain if i == j else 0, 0) for j in range(4)] for i in range(4)]
        if rng.random() < 0.5:
            y = [(0, 0)] * 4
        else:
            y = [(gain * 2 * rng.randint(-4, 4), gain * 2 * rng.randint(-4, 4)) for _ in range(4)]
    else:
        # columns beyond the stream count carry energy and must not matter
        h = integer_matrix(rng, rng.choice([40, 400, 2000]))
        gain = math.sqrt(sum(re * re + im * im for row in h for re, im in row) / 16)
        y = channel.receive(h, channel.random_symbols(rng, fmt), channel.noise_sigma(gain, snr), rng)

    # both ports carry 12-bit samples, so +2048 must not reach the expected outputs
    h = [[(sat(re, 12), sat(im, 12)) for re, im in row] for row in h]
    y = [(sat(re, 12), sat(im, 12)) for re, im in y]
    return fmt, h, y


def synthetic_factors(rng):
    factors = Factors()
    for c in range(4):
        factors.G[c] = [(rng.randint(-511, 511), rng.randint(-511, 511)) for _ in range(4)]
        factors.S[c] = rng.randint(-3, 12)
        factors.W[c] = rng.choice([0, 64, 255, rng.randint(64, 255)])
    for pair in P_ENTRIES:
        factors.Rp[pair] = (rng.choice([-2048, 2047, rng.randint(-2048, 2047)]),
                            rng.choice([-2048, 2047, rng.randint(-2048, 2047)]))
    return factors


def unit_cases(out, survivors, command):
    rng = random.Random(0x5047_0001)
    folder = os.path.join(out, "unit")
    os.makedirs(folder, exist_ok=True)

    qr_lines = []
    lane_in = []
    lane_out = []
    lane_tones = 0

    for number in range(UNIT_TONES + SYNTHETIC_TONES):
        if number < UNIT_TONES:
            fmt, h, y = unit_tone(rng, number)
            beats = pack(factor(h))
            qr_lines += demod.hest_beats(h) + beats
        else:
            fmt = random_format(rng, spare=True)
            beats = pack(synthetic_factors(rng))
            y = random_y(rng, rng.choice([64, 2048]))

        soft = detect(y, unpack(beats), fmt, survivors)
        lane_in += [demod.vector_data(y), fmt.word()] + beats
        out_beats = demod.soft_beats(soft, fmt.soft_bit_count())
        out_beats[-1] |= demod.LAST_OF_TONE
        lane_out += out_beats
        lane_tones += 1

    write_hex(os.path.join(folder, "qr.hex"), qr_lines, 32, command)
    write_hex(os.path.join(folder, "qr_meta.hex"), [UNIT_TONES], 8, command)
    write_hex(os.path.join(folder, "lane_in.hex"), lane_in, 32, command)
    write_hex(os.path.join(folder, "lane_out.hex"), lane_out, 16, command)
    write_hex(os.path.join(folder, "lane_meta.hex"), [lane_tones, len(lane_out)], 8, command)


# TOP-LEVEL CASES

# moderate noise for the directed case, in dB
MODERATE_SNR = {0: 8, 1: 11, 2: 17, 3: 23, 4: 29, 5: 35}


def selective_channel(rng, tones, taps=4):
    # tapped delay line with an exponential power profile
    powers = [math.exp(-tap) for tap in range(taps)]
    total = sum(powers)
    weights = [channel.gaussian_matrix(rng) for _ in range(taps)]
    matrices = []
    for tone in range(tones):
        matrix = [[0j] * 4 for _ in range(4)]
        for tap in range(taps):
            turn = complex(math.cos(2 * math.pi * tone * tap / 2048), -math.sin(2 * math.pi * tone * tap / 2048))
            amplitude = math.sqrt(powers[tap] / total)
            for i in range(4):
                for j in range(4):
                    matrix[i][j] += weights[tap][i][j] * amplitude * turn
        matrices.append(matrix)
    return matrices


def make_packet(rng, tones, symbols, fmt, snr, order="natural", spare=False, scatter=1.0):
    # y at 12 dB below full scale, scatter < 1 adds a fixed unitary part for a well-conditioned channel
    gain = 2047 / 4 / math.sqrt(fmt.streams)
    matrices = selective_channel(rng, tones)
    if scatter < 1.0:
        base = channel.unitary(rng)
        matrices = [
            [[math.sqrt(1 - scatter) * base[i][j] + math.sqrt(scatter) * m[i][j] for j in range(4)] for i in range(4)]
            for m in matrices
        ]
    estimates = [channel.quantize(channel.normalized(m, fmt, gain)) for m in matrices]
    sigma = channel.noise_sigma(gain, snr)
    packet = Packet(tones, symbols, fmt, estimates)

    for _ in range(symbols):
        sequence = list(range(tones))
        if order == "reversed":
            sequence.reverse()
        elif order == "shuffled":
            rng.shuffle(sequence)
        elif not isinstance(order, str):
            sequence = list(order)
        for tone in sequence:
            y = channel.receive(estimates[tone], channel.random_symbols(rng, fmt), sigma, rng)
            packet.vectors.append(Vector(tone, y, spare=rng.getrandbits(20) if spare else 0))

    packet.vectors[-1].end_of_packet = True
    return packet


def directed_packets(rng):
    packets = []
    for code in range(6):
        for streams in range(1, 5):
            fmt = Format(streams, [code] * streams, [rng.randint(5, 8) for _ in range(streams)])
            tones = 8 + (code + streams) % 2
            packets.append(make_packet(rng, tones, 1, fmt, MODERATE_SNR[code]))

    # mixed modulations and shifts across streams
    mixed = [
        (Format(4, [5, 0, 3, 1], [7, 3, 6, 4]), "natural"),
        (Format(3, [2, 4, 1], [2, 9, 12]), "reversed"),
        (Format(2, [0, 5], [0, 15]), "shuffled"),
        (Format(4, [1, 2, 3, 4], [5, 6, 7, 8]), "natural"),
    ]
    for fmt, order in mixed:
        snr = min(MODERATE_SNR[code] for code in fmt.modulations) + 6
        packets.append(make_packet(rng, 9, 1, fmt, snr, order, spare=True))
    return packets


def errors_packets(rng):
    packets = []

    # indices at or above N, on a four-beat and a one-beat format
    for fmt, bad in ((Format(4, [5] * 4, [7] * 4), {3: 16, 17: 2047, 20: 31}),
                     (Format(1, [1], [5]), {0: 16, 31: 100})):
        packet = make_packet(rng, 16, 2, fmt, 30)
        for position, index in bad.items():
            packet.vectors[position].index = index
        packets.append(packet)

    # end-of-packet flag missing on the last vector
    packet = make_packet(rng, 16, 2, Format(2, [2, 2], [6, 6]), 25)
    packet.vectors[-1].end_of_packet = False
    packets.append(packet)

    # flag set early, twice, and on the last vector as well: counted once
    packet = make_packet(rng, 16, 2, Format(3, [3, 3, 3], [7, 7, 7]), 30)
    packet.vectors[5].end_of_packet = True
    packet.vectors[15].end_of_packet = True
    packets.append(packet)

    # flag early and missing at the end
    packet = make_packet(rng, 16, 2, Format(1, [0], [6]), 10)
    packet.vectors[-1].end_of_packet = False
    packet.vectors[-2].end_of_packet = True
    packet.vectors[9].index = 16
    packets.append(packet)

    # Packets of error tones only, at 10, 11, 20, 21, 30 and 31 soft bits a tone, on each side of the steps of the
    # beat count, which for an error tone comes from the format alone. Their vectors leave the symbol buffer one
    # every two cycles; at three and four beats a tone the output falls behind them, so the order queue takes a push
    # in a cycle in which its head leaves and one tone waits behind it.
    for fmt in (Format(1, [5], [7]), Format(2, [5, 0], [7, 4]), Format(4, [3, 3, 2, 2], [7, 7, 6, 6]),
                Format(3, [5, 5, 0], [7, 7, 4]), Format(3, [5, 5, 5], [7, 7, 7]), Format(4, [5, 5, 5, 0], [7, 7, 7, 4])):
        packet = make_packet(rng, 8, 3, fmt, 30)
        for position, vector in enumerate(packet.vectors):
            vector.index = 8 + position
        packets.append(packet)
    return packets


# Far-off tones are kept only where a soft bit is decided by a survivor at the metric ceiling or within
# this distance below it, so that the ceiling and the comparison against it both show in the soft bits.
CEILING_WINDOW = 2**12


def near_ceiling(paths, fmt):
    for k in range(fmt.streams):
        _, size_i, size_q = MODULATIONS[fmt.modulations[k]]
        for dimension, size in ((0, size_i), (1, size_q)):
            for b in range(size.bit_length() - 1):
                best = [None, None]
                for metric, symbols in paths:
                    bit = symbol_bits(symbols[k][dimension], size)[b]
                    if best[bit] is None or metric < best[bit]:
                        best[bit] = metric
                if None in best or abs(best[1] - best[0]) >= 31 << fmt.shifts[k]:
                    continue
                if any(value > METRIC_MAX - CEILING_WINDOW for value in best):
                    return True
    return False


def far_off_packet(rng, tones, fmt, survivors):
    # small estimates against a received vector swept outwards until the metrics reach the ceiling
    packet = Packet(tones, 1, fmt, [])
    while len(packet.channel) < tones:
        limit = rng.choice([1, 2, 4, 8, 16, 32, 64])
        h = integer_matrix(rng, limit)
        factors = unpack(pack(factor(h)))
        direction = [(rng.uniform(-1, 1), rng.uniform(-1, 1)) for _ in range(4)]
        for step in range(1, 129):
            y = [(sat(round(16 * step * re), 12), sat(round(16 * step * im), 12)) for re, im in direction]
            z = rotate(y, factors, fmt.streams)
            paths = search(z, weights(factors, fmt.streams), factors, fmt, survivors)
            if near_ceiling(paths, fmt):
                packet.vectors.append(Vector(len(packet.channel), y))
                packet.channel.append(h)
                break
    packet.vectors[-1].end_of_packet = True
    return packet


def tie_packet(rng, tones, symbols, fmt):
    # scaled identity channels and noiseless vectors on or between grid points, so that metrics tie
    packet = Packet(tones, symbols, fmt, [])
    for _ in range(tones):
        gain = rng.choice([16, 64, 256])
        packet.channel.append([[(gain if i == j else 0, 0) for j in range(4)] for i in range(4)])
    for _ in range(symbols):
        for tone in range(tones):
            gain = packet.channel[tone][0][0][0]
            if rng.random() < 0.25:
                y = [(0, 0)] * 4
            else:
                y = [(gain * rng.randint(-4, 4), gain * rng.randint(-4, 4)) for _ in range(4)]
            packet.vectors.append(Vector(tone, y))
    packet.vectors[-1].end_of_packet = True
    return packet


def extremes_packets(rng, survivors):
    packets = []
    for fmt in (Format(4, [1] * 4, [6] * 4), Format(4, [2, 1, 2, 1], [7, 5, 7, 5]), Format(2, [0, 3], [4, 8]),
                Format(3, [5, 4, 2], [9, 8, 6])):
        packets.append(far_off_packet(rng, 16, fmt, survivors))

    # heavy noise, where one parent's children run deep
    for fmt, snr in ((Format(4, [2] * 4, [7] * 4), -5), (Format(4, [3, 2, 3, 2], [8, 7, 8, 7]), 0),
                     (Format(4, [1] * 4, [5] * 4), -10)):
        packets.append(make_packet(rng, 16, 2, fmt, snr))

    for fmt in (Format(4, [0] * 4, [3] * 4), Format(4, [1] * 4, [4] * 4), Format(4, [2] * 4, [5] * 4)):
        packets.append(tie_packet(rng, 16, 2, fmt))
    return packets


# WEAK COLUMNS

TURNS = [(1, 0), (0, 1), (-1, 0), (0, -1)]
WEAK_DRAWS = 20000


def dependent_column_packet():
    # column 1 differs from column 0 in chain 0 alone, so its projection keeps an energy of 48 and S[1] is -1
    h = [[(60, 0), (61 if i == 0 else 60, 0), (0, 0), (0, 0)] for i in range(4)]
    packet = Packet(1, 1, Format(2, [0, 0], [0, 0]), [h])
    packet.vectors.append(Vector(0, [(121, 0), (120, 0), (120, 0), (120, 0)], end_of_packet=True))
    return packet


def weak_channel(rng, fmt, exponents):
    # Each weak column is an earlier column turned by a multiple of 90 degrees and moved by one LSB in a chain
    # or two, drawn again until the projections leave it the wanted exponent.
    for _ in range(WEAK_DRAWS):
        limit = rng.choice([30, 60, 120, 240])
        h = [[(rng.randint(-limit, limit), rng.randint(-limit, limit)) if j < fmt.streams else (0, 0)
              for j in range(4)] for _ in range(4)]
        for position in sorted(exponents):
            source = rng.randrange(position)
            turn = rng.choice(TURNS)
            for i in range(4):
                h[i][position] = cmul(h[i][source], turn)
            for _ in range(rng.choice([0, 1, 1, 2])):
                i = rng.randrange(4)
                step = rng.choice(TURNS)
                h[i][position] = (h[i][position][0] + step[0], h[i][position][1] + step[1])
        if channel.peak(h, fmt) > 2047:
            continue
        found = factor(h).S
        if all(found[position] == value for position, value in exponents.items()):
            return h
    sys.exit(f"gen_cases: no channel in {WEAK_DRAWS} draws has the exponents {exponents}")


def weak_packet(rng, fmt, plan, sigma):
    packet = Packet(len(plan), 1, fmt, [weak_channel(rng, fmt, exponents) for exponents in plan])
    for tone, h in enumerate(packet.channel):
        packet.vectors.append(Vector(tone, channel.receive(h, channel.random_symbols(rng, fmt), sigma, rng)))
    packet.vectors[-1].end_of_packet = True
    return packet


def weak_packets(rng, survivors):
    packets = [dependent_column_packet()]
    plans = [
        (Format(2, [1, 1], [3, 4]), [{1: -3}, {1: -2}, {1: -1}, {}, {1: -1}, {1: -2}], 1.0),
        (Format(3, [2, 1, 0], [5, 4, 3]), [{2: -1}, {1: -2}, {2: -3}, {1: -1, 2: -2}, {}, {1: -3}], 2.0),
        (Format(4, [1, 2, 1, 0], [4, 6, 4, 2]), [{3: -1}, {3: -2}, {3: -3}, {1: -1}, {2: -2, 3: -1}, {2: -3}], 2.0),
        (Format(4, [3, 3, 3, 3], [8, 8, 8, 8]), [{1: -1}, {2: -1}, {3: -2}, {1: -3, 3: -3}, {}, {3: -1}], 0.0),
        (Format(3, [5, 4, 1], [9, 8, 5]), [{1: -2}, {2: -1}, {1: -1}, {2: -3}], 4.0),
    ]
    for fmt, plan, sigma in plans:
        packets.append(weak_packet(rng, fmt, plan, sigma))

    # The first packet's soft bits are checked on the model's own factors, and every tone's are checked to be the
    # same through the factor word, so that a wrong word in the model cannot set the expected values.
    first = packets[0]
    soft = detect(first.vectors[0].y, factor(first.channel[0]), first.format, survivors)
    if soft != [-31, -31]:
        sys.exit(f"gen_cases: the dependent-column packet gives soft bits {soft}, not -31 -31")
    for packet in packets:
        for vector in packet.vectors:
            factors = factor(packet.channel[vector.index])
            direct = detect(vector.y, factors, packet.format, survivors)
            if detect(vector.y, unpack(pack(factors)), packet.format, survivors) != direct:
                sys.exit(f"gen_cases: the factor word changes the soft bits of a tone with S = {factors.S}")
    return packets


# STALE FACTORS

def stale_packets(rng):
    # Two sequences of three packets, the third pushed into the first one's slot once it is released. The first
    # packet's vectors leave before the QR engine has finished its tones: error tones in the first sequence,
    # tones 0 to 149 of 200 in the second. The second packet is error tones only, and the third uses all its tones.
    packets = []
    for partial in (False, True):
        fmt = Format(1, [2], [2])
        if partial:
            first = make_packet(rng, 200, 1, fmt, 20, order=[position % 150 for position in range(200)])
        else:
            first = make_packet(rng, 200, 1, fmt, 20)
            for vector in first.vectors:
                vector.index += 200
        second = make_packet(rng, 10, 1, Format(1, [2], [0]), 20)
        for vector in second.vectors:
            vector.index += 10
        third = make_packet(rng, 200, 1, fmt, 20)
        packets += [first, second, third]
    return packets


def top_cases():
    return {
        "directed": (0x5047_0010, lambda rng, survivors: directed_packets(rng)),
        "workload": (0x5047_0020, lambda rng, survivors: [make_packet(rng, 1960, 2, Format(4, [5] * 4, [8] * 4), 36, scatter=0.1)]),
        "n234": (0x5047_0030, lambda rng, survivors: [make_packet(rng, 234, 2, Format(2, [3] * 2, [7] * 2), 24)]),
        "backtoback": (0x5047_0040, lambda rng, survivors: [
            make_packet(rng, 64, 2, Format(4, [2] * 4, [6] * 4), 18),
            make_packet(rng, 40, 2, Format(1, [1], [5]), 12),
            make_packet(rng, 100, 2, Format(3, [4] * 3, [8] * 3), 30),
        ]),
        "errors": (0x5047_0050, lambda rng, survivors: errors_packets(rng)),
        "small": (0x5047_0060, lambda rng, survivors: [make_packet(rng, 16, 1, Format(2, [2] * 2, [6] * 2), 20)]),
        "extremes": (0x5047_0070, extremes_packets),
        "weak": (0x5047_0080, weak_packets),
        "stale": (0x5047_0090, lambda rng, survivors: stale_packets(rng)),
    }


def top_case(out, name, seed, build, survivors, command):
    packets = build(random.Random(seed), survivors)
    result = demod.run(packets, survivors)
    folder = os.path.join(out, name)
    os.makedirs(folder, exist_ok=True)

    descriptors = [value for packet in packets for value in packet.descriptor()]
    hest = [beat for packet in packets for h in packet.channel for beat in demod.hest_beats(h)]
    rx = [demod.rx_beat(vector) for packet in packets for vector in packet.vectors]
    meta = [len(packets), len(hest), len(rx), len(result.llr), result.index_errors, result.eop_errors]

    write_hex(os.path.join(folder, "meta.hex"), meta, 8, command)
    write_hex(os.path.join(folder, "desc.hex"), descriptors, 8, command)
    write_hex(os.path.join(folder, "hest.hex"), hest, 32, command)
    write_hex(os.path.join(folder, "rx.hex"), rx, 32, command)
    write_hex(os.path.join(folder, "llr.hex"), result.llr, 16, command)


def main():
    parser = argparse.ArgumentParser(description="Write the test cases from the reference model.")
    parser.add_argument("--k", type=int, default=8, help="survivor count of the K-best search")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--only", choices=["unit", "top"], help="write one group of cases")
    arguments = parser.parse_args()
    if not 4 <= arguments.k <= 12:
        parser.error("K must be 4 to 12")

    command = f"model/gen_cases.py --k {arguments.k}"
    if arguments.only != "top":
        unit_cases(arguments.out, arguments.k, command)
    if arguments.only != "unit":
        for name, (seed, build) in top_cases().items():
            top_case(arguments.out, name, seed, build, arguments.k, command)


if __name__ == "__main__":
    sys.exit(main())

from dataclasses import dataclass, field as dataclass_field

from fixed import rnd, sat, sat_symmetric, to_field, from_field, field, cmul, conj

STREAMS = 4
CHAINS = 4

# inverse square root seed, t = 16 ... 63
LUT = [
    32268, 31332, 30474, 29682, 28949, 28268, 27632, 27038, 26481, 25956, 25462, 24994,
    24552, 24132, 23733, 23354, 22992, 22646, 22315, 21999, 21695, 21404, 21124, 20855,
    20596, 20346, 20106, 19873, 19649, 19431, 19221, 19018, 18821, 18630, 18444, 18264,
    18090, 17920, 17755, 17594, 17438, 17285, 17137, 16992, 16851, 16714, 16579, 16448,
]

# off-diagonal entries of P in field order
P_ENTRIES = [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]


@dataclass
class Factors:
    G: list = dataclass_field(default_factory=lambda: [[(0, 0)] * CHAINS for _ in range(STREAMS)])
    S: list = dataclass_field(default_factory=lambda: [0] * STREAMS)
    W: list = dataclass_field(default_factory=lambda: [0] * STREAMS)
    Rp: dict = dataclass_field(default_factory=lambda: {pair: (0, 0) for pair in P_ENTRIES})


def inverse_sqrt(energy):
    if energy == 0:
        return 0, 0, 0
    s = (energy.bit_length() - 1) >> 1
    if 2 * s <= 14:
        m = energy << (14 - 2 * s)
    else:
        m = energy >> (2 * s - 14)
    seed = LUT[(m >> 10) - 16]
    error = (m * seed * seed) >> 28
    y = (seed * (3 * 2**16 - error)) >> 17
    return rnd(y, 4), s, m


def factor(h, stats=None):
    # working columns a[j][i] from h[i][j], with three fraction bits
    a = [[(h[i][j][0] << 3, h[i][j][1] << 3) for i in range(CHAINS)] for j in range(STREAMS)]
    result = Factors()

    for k in range(STREAMS):
        energy = sum(re * re + im * im for re, im in a[k])
        y, s, m = inverse_sqrt(energy)
        q = [(rnd(re * y, s + 1), rnd(im * y, s + 1)) for re, im in a[k]]

        for j in range(k + 1, STREAMS):
            total_re = 0
            total_im = 0
            for i in range(CHAINS):
                product = cmul(conj(q[i]), a[j][i])
                total_re += product[0]
                total_im += product[1]
            r = (rnd(total_re, 10), rnd(total_im, 10))
            for i in range(CHAINS):
                product = cmul(q[i], r)
                a[j][i] = (a[j][i][0] - rnd(product[0], 10), a[j][i][1] - rnd(product[1], 10))
            result.Rp[(k, j)] = (sat(rnd(r[0] * y, s + 4), 12), sat(rnd(r[1] * y, s + 4), 12))
            if stats is not None:
                stats.note("r", r)
                stats.note("rp", (rnd(r[0] * y, s + 4), rnd(r[1] * y, s + 4)))
                for value in a[j]:
                    stats.note("a", value)

        result.G[k] = [
            (sat_symmetric(rnd(re * y, 12), 10), sat_symmetric(rnd(-im * y, 12), 10))
            for re, im in q
        ]
        result.W[k] = m >> 8
        # a column left nearly dependent by the projections keeps an energy under 64, so S can be -3
        result.S[k] = s - 3 if energy else 0
        if stats is not None:
            for value in q:
                stats.note("q", value)
            stats.note("g", tuple(rnd(part * y, 12) for value in q for part in value))

    return result


def pack(factors):
    p_field = 0
    for entry, pair in enumerate(P_ENTRIES):
        re, im = factors.Rp[pair]
        p_field |= (to_field(re, 12) | to_field(im, 12) << 12) << (24 * entry)

    beats = []
    for c in range(STREAMS):
        beat = 0
        for i in range(CHAINS):
            re, im = factors.G[c][i]
            beat |= (to_field(re, 10) | to_field(im, 10) << 10) << (20 * i)
        beat |= to_field(factors.S[c] + 3, 4) << 80
        beat |= to_field(factors.W[c], 8) << 84
        beat |= field(p_field, 36 * c, 36) << 92
        beats.append(beat)
    return beats


def unpack(beats):
    factors = Factors()
    p_field = 0
    for c, beat in enumerate(beats):
        factors.G[c] = [
            (from_field(beat, 20 * i, 10), from_field(beat, 20 * i + 10, 10)) for i in range(CHAINS)
        ]
        factors.S[c] = field(beat, 80, 4) - 3
        factors.W[c] = field(beat, 84, 8)
        p_field |= field(beat, 92, 36) << (36 * c)
    for entry, pair in enumerate(P_ENTRIES):
        factors.Rp[pair] = (from_field(p_field, 24 * entry, 12), from_field(p_field, 24 * entry + 12, 12))
    return factors


class RangeStats:
    def __init__(self):
        self.peak = {}

    def note(self, name, value):
        magnitude = max(abs(part) for part in value)
        self.peak[name] = max(self.peak.get(name, 0), magnitude)

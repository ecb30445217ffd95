"""The engine seen from its ports: jobs, west streams, interpolation, the equalizer and east words."""

from dataclasses import dataclass, field

from meq_equalizer import equalize

RB_SUBCARRIERS = 12
SYMBOLS = 14
USUAL_MASK = 0x3BF7


def round_half_away(numerator, denominator):
    magnitude = (2 * abs(numerator) + denominator) // (2 * denominator)
    return -magnitude if numerator < 0 else magnitude


DEFAULT_WEIGHTS = [(round_half_away(16384 * (10 - l), 7), round_half_away(16384 * (l - 3), 7))
                   for l in range(SYMBOLS)]


def weight_word(w0, w1):
    return ((w1 & 0xFFFF) << 16) | (w0 & 0xFFFF)


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def pack_elements(elements):
    """(I, Q) pairs into a word, element n in bits 32n+31:32n, I in the low half."""
    word = 0
    for n, (re, im) in enumerate(elements):
        word |= ((re & 0xFFFF) | ((im & 0xFFFF) << 16)) << (32 * n)
    return word


def unpack_elements(word, count):
    return [(signed16(word >> (32 * n)), signed16(word >> (32 * n + 16))) for n in range(count)]


def interpolate(pilot0, exp0, pilot1, exp1, w0, w1):
    """Interpolated H (16 pairs) and its exponent from the two pilots' elements."""
    top = max(exp0, exp1)
    shift0 = min(top - exp0, 15)
    shift1 = min(top - exp1, 15)
    result = []
    for (re0, im0), (re1, im1) in zip(pilot0, pilot1):
        pair = []
        for part0, part1 in ((re0, re1), (im0, im1)):
            total = w0 * (part0 >> shift0) + w1 * (part1 >> shift1)
            pair.append(max(-32768, min(32767, total >> 16)))
        result.append(tuple(pair))
    return result, top + 2


@dataclass
class Job:
    tag: int
    carrier: int
    first_rb: int
    rb_count: int
    mask: int
    est_words: list = field(default_factory=list)  # (data, exp, last)
    smp_words: list = field(default_factory=list)  # (data, exp)

    def desc_lo(self):
        return self.tag | (self.carrier << 8) | (self.first_rb << 11)

    def desc_hi(self):
        return self.rb_count | (self.mask << 5)

    def symbols(self):
        return [l for l in range(SYMBOLS) if (self.mask >> l) & 1]

    def re_count(self):
        return len(self.symbols()) * RB_SUBCARRIERS * self.rb_count


@dataclass
class ReInput:
    """What a partition gets for one RE, before conversion."""
    h: list
    h_exp: int
    noise: list
    noise_exp: int
    noise_word1: int
    y_word: int
    y_exp: int
    last: bool

    def beats(self):
        """Four (beat, data, exp, last) tuples as the partition interface carries them."""
        noise_low = pack_elements(self.noise[:8])
        noise_high = self.noise_word1 & ((1 << 64) - 1)
        return [(0, pack_elements(self.h[:8]), self.h_exp, False),
                (1, pack_elements(self.h[8:]), self.h_exp, False),
                (2, noise_low, self.noise_exp, False),
                (3, noise_high | (self.y_word << 64), self.y_exp, self.last)]


def east_word(trace, last):
    return (int(last), trace["out_exp"], pack_elements(trace["out"]))


def job_inputs(job, weights):
    """Every RE of a job as partition input, in sample order."""
    rbs = job.rb_count
    words = job.est_words
    if len(words) != 50 * rbs:
        raise ValueError(f"job {job.tag}: {len(words)} estimate words for {rbs} RBs")
    if len(job.smp_words) != job.re_count():
        raise ValueError(f"job {job.tag}: {len(job.smp_words)} samples for {job.re_count()} REs")

    # noise, two words per RB, exponent of word 0
    noise = []
    for rb in range(rbs):
        data0, exp0, _ = words[2 * rb]
        data1, _, _ = words[2 * rb + 1]
        noise.append((unpack_elements(data0, 8) + unpack_elements(data1, 2), exp0, data1))

    # estimates, exponents of each RB's first subcarrier
    estimates = []
    for subcarrier in range(RB_SUBCARRIERS * rbs):
        base = 2 * rbs + 4 * subcarrier
        first = 2 * rbs + 4 * RB_SUBCARRIERS * (subcarrier // RB_SUBCARRIERS)
        pilot0 = unpack_elements(words[base][0], 8) + unpack_elements(words[base + 1][0], 8)
        pilot1 = unpack_elements(words[base + 2][0], 8) + unpack_elements(words[base + 3][0], 8)
        estimates.append((pilot0, words[first][1], pilot1, words[first + 2][1]))

    inputs = []
    index = 0
    for symbol in job.symbols():
        w0, w1 = weights[symbol]
        for subcarrier in range(RB_SUBCARRIERS * rbs):
            pilot0, exp0, pilot1, exp1 = estimates[subcarrier]
            h, h_exp = interpolate(pilot0, exp0, pilot1, exp1, w0, w1)
            rb_noise, noise_exp, noise_word1 = noise[subcarrier // RB_SUBCARRIERS]
            y_word, y_exp = job.smp_words[index]
            index += 1
            inputs.append(ReInput(h, h_exp, rb_noise, noise_exp, noise_word1, y_word, y_exp,
                                  index == job.re_count()))
    return inputs


def run_re(re_input):
    y = unpack_elements(re_input.y_word, 4)
    return equalize(re_input.h, re_input.h_exp, re_input.noise, re_input.noise_exp, y, re_input.y_exp)


def run_jobs(jobs, weights=DEFAULT_WEIGHTS):
    """East words {last, exp, data} of a sequence of jobs, in order."""
    east = []
    for job in jobs:
        for re_input in job_inputs(job, weights):
            east.append(east_word(run_re(re_input), re_input.last))
    return east

"""Random but realistic channels, noise and samples, quantized to the port formats.

Only Python's own random and math are used, so a seed gives the same words on any machine.
"""

import cmath
import math

from meq_engine import RB_SUBCARRIERS, Job, pack_elements

FFT_SIZE = 2048
TAPS = ((0, 1.0), (3, 0.6), (9, 0.3), (21, 0.12))
QAM16 = [-3, -1, 1, 3]


def cgauss(rng, variance=1.0):
    deviation = math.sqrt(variance / 2)
    return complex(rng.gauss(0.0, deviation), rng.gauss(0.0, deviation))


def block_exponent(values, headroom=0):
    """Smallest exponent whose 16-bit parts hold every value, plus headroom."""
    peak = max(max(abs(v.real), abs(v.imag)) for v in values)
    if peak == 0.0:
        return min(63, headroom)
    exponent = 0
    while exponent < 63 and round(peak * 2.0 ** (47 - exponent)) > 32767:
        exponent += 1
    return min(63, exponent + headroom)


def quantize(values, exponent):
    factor = 2.0 ** (47 - exponent)
    return [(max(-32768, min(32767, round(v.real * factor))),
             max(-32768, min(32767, round(v.imag * factor)))) for v in values]


def hermitian_upper(matrix):
    return [matrix[i][j] for i, j in ((0, 0), (0, 1), (0, 2), (0, 3), (1, 1), (1, 2), (1, 3),
                                       (2, 2), (2, 3), (3, 3))]


class Channel:
    """4x4 multipath channel at both pilot symbols. correlation near one makes the layers alike
    (columns of H nearly equal), which is what drives H^H H towards singular."""

    def __init__(self, rng, gain, correlation, doppler=0.97):
        self.taps = []
        spread = math.sqrt(1.0 - correlation * correlation)
        for delay, power in TAPS:
            amplitude = gain * math.sqrt(power)
            pilots = []
            common = [cgauss(rng) for _ in range(4)]
            first = [[spread * cgauss(rng) + correlation * common[k] for _ in range(4)] for k in range(4)]
            change = [[cgauss(rng) for _ in range(4)] for _ in range(4)]
            second = [[doppler * first[k][i] + math.sqrt(1 - doppler * doppler) * change[k][i]
                       for i in range(4)] for k in range(4)]
            for coefficients in (first, second):
                pilots.append([[amplitude * c for c in row] for row in coefficients])
            self.taps.append((delay, pilots))

    def pilot(self, subcarrier, index):
        result = [[0j] * 4 for _ in range(4)]
        for delay, pilots in self.taps:
            phase = cmath.exp(-2j * math.pi * subcarrier * delay / FFT_SIZE)
            for k in range(4):
                for i in range(4):
                    result[k][i] += pilots[index][k][i] * phase
        return result


def qam16(rng):
    scale = 1.0 / math.sqrt(10.0)
    return complex(rng.choice(QAM16) * scale, rng.choice(QAM16) * scale)


def noise_matrix(rng, variance, interference):
    """variance I plus a rank-one interferer of relative power interference."""
    vector = [cgauss(rng) for _ in range(4)]
    matrix = [[0j] * 4 for _ in range(4)]
    for i in range(4):
        for j in range(4):
            matrix[i][j] = variance * interference * vector[i] * vector[j].conjugate()
        matrix[i][i] += variance
    return matrix


def build_job(rng, tag, rb_count, mask, snr_db, correlation, gain, carrier=0, first_rb=0,
              interference=0.0, rb_gains=None, pilot_headroom=None, noise_headroom=None,
              sample_headroom=(0, 0), zero_samples=0.0):
    """A job with all its west words. snr_db None means no noise at all."""
    job = Job(tag, carrier, first_rb, rb_count, mask)
    channel = Channel(rng, gain, correlation)
    variance = 0.0 if snr_db is None else gain * gain * 10.0 ** (-snr_db / 10.0)
    rb_gains = rb_gains or [1.0] * rb_count
    pilot_headroom = pilot_headroom or [(0, 0)] * rb_count
    noise_headroom = noise_headroom or [0] * rb_count
    subcarriers = RB_SUBCARRIERS * rb_count

    # true channel at the pilots, and its estimates
    pilots = []
    estimates = []
    for subcarrier in range(subcarriers):
        rb_gain = rb_gains[subcarrier // RB_SUBCARRIERS]
        pair = []
        for index in (0, 1):
            matrix = channel.pilot(first_rb * RB_SUBCARRIERS + subcarrier, index)
            pair.append([[rb_gain * c for c in row] for row in matrix])
        pilots.append(pair)
        estimates.append([[[c + cgauss(rng, variance / 8) for c in row] for row in matrix] for matrix in pair])

    # noise words
    noise_words = []
    for rb in range(rb_count):
        matrix = noise_matrix(rng, variance * rb_gains[rb] ** 2, interference)
        upper = hermitian_upper(matrix)
        exponent = block_exponent(upper, noise_headroom[rb])
        elements = quantize(upper, exponent)
        elements = [(re, 0) if n in (0, 4, 7, 9) else (re, im) for n, (re, im) in enumerate(elements)]
        noise_words.append((pack_elements(elements[:8]), exponent, 0))
        noise_words.append((pack_elements(elements[8:]), exponent, 0))

    # estimate words, one exponent per RB and pilot
    estimate_words = []
    for rb in range(rb_count):
        block = estimates[rb * RB_SUBCARRIERS:(rb + 1) * RB_SUBCARRIERS]
        exponents = []
        for index in (0, 1):
            values = [pair[index][k][i] for pair in block for k in range(4) for i in range(4)]
            exponents.append(block_exponent(values, pilot_headroom[rb][index]))
        if max(exponents) > 61:
            raise ValueError(f"job {tag} RB {rb}: pilot exponent {max(exponents)} above 61")
        for pair in block:
            for index in (0, 1):
                elements = quantize([pair[index][k][i] for k in range(4) for i in range(4)], exponents[index])
                estimate_words.append((pack_elements(elements[:8]), exponents[index], 0))
                estimate_words.append((pack_elements(elements[8:]), exponents[index], 0))
    words = noise_words + estimate_words
    data, exponent, _ = words[-1]
    words[-1] = (data, exponent, 1)
    job.est_words = words

    # samples, with the channel moving linearly between the pilots
    for symbol in job.symbols():
        for subcarrier in range(subcarriers):
            first, second = pilots[subcarrier]
            layers = [qam16(rng) for _ in range(4)]
            y = []
            for k in range(4):
                value = cgauss(rng, variance)
                for i in range(4):
                    value += ((10 - symbol) * first[k][i] + (symbol - 3) * second[k][i]) / 7 * layers[i]
                y.append(value)
            if rng.random() < zero_samples:
                y = [0j] * 4
            exponent = block_exponent(y, rng.randint(*sample_headroom))
            job.smp_words.append((pack_elements(quantize(y, exponent)), exponent))
    return job

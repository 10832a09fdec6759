"""Metaltail-PID reference model"""

from typing import NamedTuple

GATES = 128
PULSES = 8
SAMPLES = GATES * PULSES
FILTERS = 16
THRESHOLDS = 15
COEF_WORDS = 256
ANGLES = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]
POWER_MAX = (1 << 32) - 1


class Sample(NamedTuple):
    data: int
    pol: int
    line: int
    first: int


class Config(NamedTuple):
    k: int
    thresholds: tuple


class Result(NamedTuple):
    power: int
    velocity: int
    cutoff: int
    line: int
    gate: int
    ensemble: int


# Integer helpers

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def split_iq(half):
    return to_signed(half >> 16, 16), to_signed(half, 16)


# Start barrier

def accept_ensembles(stream):
    """Drop samples until a first sample, then take 1,024; repeat."""
    ensembles = []
    current = None
    for sample in stream:
        if current is None:
            if sample.first:
                current = [sample]
        else:
            current.append(sample)
        if current is not None and len(current) == SAMPLES:
            ensembles.append(current)
            current = None
    return ensembles


# Corner turn

def corner_turn(samples):
    bank = [0] * 512
    pols = [0] * PULSES
    for index, sample in enumerate(samples):
        pulse, gate = divmod(index, GATES)
        word = (pulse // 2) * GATES + gate
        shift = 32 * (pulse % 2)
        bank[word] = (bank[word] & ~(0xFFFFFFFF << shift)) | ((sample.data & 0xFFFFFFFF) << shift)
        if gate == 0:
            pols[pulse] = sample.pol & 1
    line = samples[0].line & 3
    return bank, pols, line


def read_gate(bank, gate):
    x = []
    for pair in range(4):
        word = bank[pair * GATES + gate]
        x.append(split_iq(word & 0xFFFFFFFF))
        x.append(split_iq(word >> 32))
    return x


# Velocity estimator

def autocorrelation(x, pols):
    sign = [-1 if pol else 1 for pol in pols]
    r1re = 0
    r1im = 0
    for n in range(PULSES - 1):
        c = sign[n] * sign[n + 1]
        r1re += c * (x[n + 1][0] * x[n][0] + x[n + 1][1] * x[n][1])
        r1im += c * (x[n + 1][1] * x[n][0] - x[n + 1][0] * x[n][1])
    assert fits(r1re, 36) and fits(r1im, 36)
    return r1re, r1im


def cordic_angle(r1re, r1im):
    x0 = r1re >> 12
    y0 = r1im >> 12

    # Fold into the right half plane
    if x0 < 0 and y0 >= 0:
        x, y, z = y0, -x0, 16384
    elif x0 < 0:
        x, y, z = -y0, x0, -16384
    else:
        x, y, z = x0, y0, 0

    # Rotate towards the X axis
    for i, angle in enumerate(ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        assert fits(x, 27) and fits(y, 27) and fits(z, 18)
    return z


def angle_to_velocity(z):
    return saturate((z + 128) >> 8, 8)


def cordic_velocity(r1re, r1im):
    if r1re >> 12 == 0 and r1im >> 12 == 0:
        return 0
    return angle_to_velocity(cordic_angle(r1re, r1im))


# Depth smoother and cutoff

def smooth(previous, velocity, k):
    state = previous + (((abs(velocity) << 8) - previous) >> k)
    assert 0 <= state <= 32768
    return state


def cutoff_index(state, thresholds):
    return sum(1 for threshold in thresholds if state >= threshold)


# Slow-time filter and power

def unpack_filters(words):
    filters = []
    for c in range(FILTERS):
        rows = []
        for k in range(PULSES):
            row = []
            for j in range(2):
                word = words[16 * c + 2 * k + j]
                row += [to_signed(word >> (16 * m), 16) for m in range(4)]
            rows.append(row)
        filters.append(rows)
    return filters


def row_sums(x, h):
    sums = []
    for k in range(PULSES):
        y_i = sum(h[k][n] * x[n][0] for n in range(PULSES))
        y_q = sum(h[k][n] * x[n][1] for n in range(PULSES))
        assert fits(y_i, 35) and fits(y_q, 35)
        sums.append((y_i, y_q))
    return sums


def filter_rows(x, h):
    return [(saturate(y_i >> 15, 16), saturate(y_q >> 15, 16)) for y_i, y_q in row_sums(x, h)]


def filter_power(x, h):
    power = sum(r_i * r_i + r_q * r_q for r_i, r_q in filter_rows(x, h))
    return min(power, POWER_MAX)


# Slice

def process_ensemble(samples, number, config, filters):
    bank, pols, line = corner_turn(samples)
    results = []
    state = 0
    for gate in range(GATES):
        x = read_gate(bank, gate)
        velocity = cordic_velocity(*autocorrelation(x, pols))
        state = smooth(state if gate else 0, velocity, config.k)
        cutoff = cutoff_index(state, config.thresholds)
        power = filter_power(x, filters[cutoff])
        results.append(Result(power, velocity, cutoff, line, gate, number & 3))
    return results


def run_slice(ensembles, config, coef_words, first_number=0):
    filters = unpack_filters(coef_words)
    return [process_ensemble(samples, first_number + index, config, filters)
            for index, samples in enumerate(ensembles)]


# Top

def log2_power(power):
    if power == 0:
        return 0
    exponent = power.bit_length() - 1
    fraction = ((power << 11) >> exponent) & 0x7FF
    return exponent * 2048 + fraction


def pack_tdata(result):
    return (log2_power(result.power) << 16
            | (result.velocity & 0xFF) << 8
            | (result.line & 3) << 6
            | (result.cutoff & 15) << 2
            | (result.ensemble & 3))


def reorder(slice_results):
    """Read out each ensemble line by line once all four lines hold it."""
    stream = []
    for ensemble in zip(*slice_results):
        for line_results in ensemble:
            for result in line_results:
                stream.append((pack_tdata(result), int(result.gate == GATES - 1)))
    return stream


def run_top(lines, config, coef_words, first_number=0):
    """Take four lists of ensembles, return slice results and (tdata, tlast)."""
    slice_results = [run_slice(ensembles, config, coef_words, first_number) for ensembles in lines]
    return slice_results, reorder(slice_results)

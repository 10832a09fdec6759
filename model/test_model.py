#!/usr/bin/env python3
"""Reference model self-test"""

import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pid_model as pm

failures = []


def check(name, got, expected):
    if got != expected:
        failures.append(name)
        print(f"FAIL {name}: got {got}, expected {expected}")


def section(title):
    print(f"-- {title}")


def pack_half(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def ensemble_from_gates(gates, pols, line=0):
    """Build 1,024 samples from gates[g][n] = (I, Q) and per-pulse polarity."""
    samples = []
    for pulse in range(pm.PULSES):
        for gate in range(pm.GATES):
            i, q = gates[gate][pulse]
            samples.append(pm.Sample(pack_half(i, q), pols[pulse], line, int(pulse == 0 and gate == 0)))
    return samples


def identity_words(value):
    words = []
    for c in range(pm.FILTERS):
        for k in range(pm.PULSES):
            for j in range(2):
                word = 0
                for m in range(4):
                    if 4 * j + m == k:
                        word |= (value & 0xFFFF) << (16 * m)
                words.append(word)
    return words


def flat_words(value):
    half = value & 0xFFFF
    return [half * 0x0001000100010001] * pm.COEF_WORDS


# Angle table

section("angle table")
for i, angle in enumerate(pm.ANGLES):
    check(f"A[{i}]", angle, round(math.atan(2.0 ** -i) / math.pi * 2 ** 15))


# Pure tones

section("pure tone velocity, every v from -127 to 127")
rng = random.Random(7)
worst = 0
for v in range(-127, 128):
    pols = [rng.randrange(2) for _ in range(pm.PULSES)]
    amplitude = rng.choice([300, 4000, 23000])
    phase = rng.uniform(-math.pi, math.pi)
    x = []
    for n in range(pm.PULSES):
        d = amplitude * cmath.exp(1j * (phase + math.pi * v * n / 128))
        sign = -1 if pols[n] else 1
        x.append((sign * round(d.real), sign * round(d.imag)))
    got = pm.cordic_velocity(*pm.autocorrelation(x, pols))
    worst = max(worst, abs(got - v))
    if abs(got - v) > 1:
        check(f"tone v={v} amplitude={amplitude}", got, v)
print(f"   worst error {worst} LSB")


# CORDIC quadrant edges

section("CORDIC quadrant edges")
big = 1 << 30
edges = [
    ("zero", 0, 0, 0),
    ("+X axis", big, 0, 0),
    ("+Y axis", 0, big, 64),
    ("-Y axis", 0, -big, -64),
    ("-X axis saturates", -big, 0, 127),
    ("-X axis below", -big, -4096, -128),
    ("+45", big, big, 32),
    ("-45", big, -big, -32),
    ("+135", -big, big, 96),
    ("-135", -big, -big, -96),
    ("X0 = -1 only", -1, 0, 127),
    ("full-scale R1", -(1 << 35), (1 << 35) - 1, 96),
]
for name, r1re, r1im, expected in edges:
    got = pm.cordic_velocity(r1re, r1im)
    if abs(got - expected) > 1:
        check(f"cordic {name}", got, expected)
    print(f"   {name:>18}: v = {got}")
check("trace X0=3 Y0=4", pm.cordic_angle(3 * 4096, 4 * 4096), 10477)
check("trace X0=-3 Y0=4", pm.cordic_angle(-3 * 4096 + 1, 4 * 4096), 22291)
check("trace R1 under one input LSB", pm.cordic_angle(4095, 4095), 18181)
check("velocity of R1 under one input LSB", pm.cordic_velocity(4095, 4095), 0)

section("velocity rounding and saturation")
for z, expected in [(127, 0), (128, 1), (-128, 0), (-129, -1), (383, 1), (384, 2),
                    (32639, 127), (32640, 127), (40000, 127), (-32768, -128),
                    (-32896, -128), (-32897, -128), (-40000, -128)]:
    check(f"velocity of Z={z}", pm.angle_to_velocity(z), expected)
check("velocity of Z=-32640", pm.angle_to_velocity(-32640), -127)
check("cordic -X axis exact saturation", pm.cordic_velocity(-big, 0), 127)
check("cordic -X axis below is -128", pm.cordic_velocity(-big, -4096), -128)


# Smoother

section("smoother step response")
state = 0
trace = []
for gate in range(4):
    state = pm.smooth(state if gate else 0, 100, 2)
    trace.append(state)
check("step up k=2", trace, [6400, 11200, 14800, 17500])
for k in range(8):
    state = 0
    for gate in range(3000):
        state = pm.smooth(state if gate else 0, -100, k)
    check(f"step up k={k} settles", 25600 - (1 << k) < state <= 25600, True)
    check(f"step up k={k} holds", pm.smooth(state, -100, k), state)
check("step k=1 gate 0", pm.smooth(0, 64, 1), 8192)
check("step k=1 gate 1", pm.smooth(8192, 64, 1), 12288)
check("negative difference rounds down", pm.smooth(1, 0, 1), 0)
check("negative difference k=3", pm.smooth(100, 0, 3), 87)
check("full scale k=0", pm.smooth(0, -128, 0), 32768)
state = 32768
for gate in range(60):
    state = pm.smooth(state, 0, 2)
check("step down to zero", state, 0)

section("cutoff count")
ascending = tuple(1024 * (2 * j + 1) for j in range(15))
check("cutoff below all", pm.cutoff_index(1023, ascending), 0)
check("cutoff at first", pm.cutoff_index(1024, ascending), 1)
check("cutoff at top", pm.cutoff_index(32768, ascending), 15)
shuffled = tuple(reversed(ascending))
check("cutoff between", pm.cutoff_index(5000, ascending), 2)
check("cutoff unordered", pm.cutoff_index(5000, shuffled), 2)
check("cutoff zero thresholds", pm.cutoff_index(0, (0,) * 15), 15)


# Log compression

section("log2 of powers of two and 0")
check("log2 0", pm.log2_power(0), 0)
for e in range(32):
    check(f"log2 2^{e}", pm.log2_power(1 << e), e * 2048)
check("log2 3", pm.log2_power(3), 2048 + 1024)
check("log2 2^32-1", pm.log2_power(pm.POWER_MAX), 65535)
check("log2 0x12345678", pm.log2_power(0x12345678), 28 * 2048 + (0x12345678 >> 17 & 0x7FF))


# Filter saturation

section("rI/rQ and power saturation")
minus = [(-32768, -32768)] * 8
diagonal = pm.unpack_filters(identity_words(32767))[0]
check("identity rows", pm.filter_rows(minus, diagonal), [(-32767, -32767)] * 8)
check("power saturates", pm.filter_power(minus, diagonal), pm.POWER_MAX)
check("power just below", pm.filter_power([(-32768, 0)] * 4 + [(0, 0)] * 4, diagonal), 4 * 32767 * 32767)
negative = pm.unpack_filters(flat_words(-32768))[5]
check("rI rQ saturate high", pm.filter_rows(minus, negative), [(32767, 32767)] * 8)
positive = pm.unpack_filters(flat_words(32767))[9]
check("rI rQ saturate low", pm.filter_rows(minus, positive), [(-32768, -32768)] * 8)
check("rI exact shift", pm.filter_rows([(-1, 1)] + [(0, 0)] * 7, diagonal)[0], (-1, 0))


# Coefficient layout

section("coefficient layout")
words = [0] * pm.COEF_WORDS
words[16 * 3 + 2 * 5 + 1] = 0x8000_0001_0002_7FFF
filters = pm.unpack_filters(words)
check("h[3][5][4..7]", filters[3][5][4:], [32767, 2, 1, -32768])
check("h[3][5][0..3]", filters[3][5][:4], [0, 0, 0, 0])


# Corner turn and tags

section("corner turn, polarity and line tags")
gates = [[(g * 8 + n, -(g * 8 + n)) for n in range(8)] for g in range(pm.GATES)]
samples = ensemble_from_gates(gates, [1, 0, 1, 1, 0, 0, 1, 0], line=2)
samples = [s._replace(pol=1 - s.pol, line=3, first=1) if i % 128 else s for i, s in enumerate(samples)]
bank, pols, line = pm.corner_turn(samples)
check("polarity from gate 0", pols, [1, 0, 1, 1, 0, 0, 1, 0])
check("line from first sample", line, 2)
check("gate 77 slow time", pm.read_gate(bank, 77), gates[77])
check("word 128+5 halves", (bank[133] & 0xFFFFFFFF, bank[133] >> 32),
      (pack_half(5 * 8 + 2, -(5 * 8 + 2)), pack_half(5 * 8 + 3, -(5 * 8 + 3))))


# Start barrier

section("start barrier")
junk = [pm.Sample(0x1234, 0, 0, 0)] * 5
stream = junk + samples + samples[:100]
accepted = pm.accept_ensembles(stream)
check("one ensemble accepted", len(accepted), 1)
check("accepted starts at first", accepted[0][0], samples[0])


# Top stream

section("top stream")
config = pm.Config(2, ascending)
coef = identity_words(16384)
slice_results, stream = pm.run_top([[samples]] * 4, config, coef, first_number=6)
check("stream length", len(stream), 512)
check("tlast count", sum(last for _, last in stream), 4)
check("tlast on gate 127", [index for index, (_, last) in enumerate(stream) if last], [127, 255, 383, 511])
result = slice_results[1][0][9]
word = stream[128 + 9][0]
check("tdata fields", (word >> 16, (word >> 8) & 0xFF, (word >> 6) & 3, (word >> 2) & 15, word & 3),
      (pm.log2_power(result.power), result.velocity & 0xFF, 2, result.cutoff, 2))


if failures:
    print(f"FAILED {len(failures)} check(s)")
    sys.exit(1)
print("PASS all model checks")

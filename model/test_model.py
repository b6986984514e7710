import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cfo_model as m  # noqa: E402
import gen_cases  # noqa: E402

failures = []


def check(condition, text):
    if not condition:
        failures.append(text)
        print(f"FAIL {text}")


def tone_words(frequency_turns, phase_turns, count, amplitude=64, qpsk=False):
    words = []
    for w in range(count):
        symbols = []
        for k in range(4):
            n = 4 * w + k
            data = ((n * 7 + 3) % 4) if qpsk else 0
            angle = 2 * math.pi * (phase_turns + frequency_turns * n) + math.pi / 4 + data * math.pi / 2
            value = amplitude * math.sqrt(2)
            i = max(-128, min(127, round(value * math.cos(angle))))
            q = max(-128, min(127, round(value * math.sin(angle))))
            symbols.append((i, q, i, q))
        words.append(m.join_word(symbols))
    return words


def to_turns(value):
    return m.signed(value, 24) / (1 << 24)


# TABLE AND QUADRANTS
check(m.TABLE[0] == 511, "T[0] is 511")
check(m.TABLE[256] == 0, "T[256] is 0")
check(m.TABLE[128] == 361, "T[128] is 361")
check(m.sincos(0) == (511, 0), "phase 0")
check(m.sincos(1 << 22) == (0, 511), "quarter turn")
check(m.sincos(1 << 23) == (-511, 0), "half turn")
check(m.sincos(3 << 22) == (0, -511), "three quarters")
check(m.sincos((1 << 21) + (1 << 14) - 1) == (361, 361), "eighth turn")

# DEROTATION
check(m.derotate(100, 0, 0) == (100, 0), "derotate by zero")
check(m.derotate(0, 100, 1 << 22) == (100, 0), "derotate a quarter turn back")
check(m.derotate(-128, -128, 0) == (-128, -128), "derotate keeps -128")
check(m.derotate(127, 127, 1 << 21) == (179, 0), "derotate to the axis")
check(m.saturate(180, 8) == 127 and m.saturate(-181, 8) == -128, "sat_8")

# WORD PACKING
sample = m.join_word([(1, -2, 3, -4), (-128, 127, 0, 5), (6, 7, 8, 9), (-1, -1, -1, -1)])
check(m.split_word(sample)[1] == (-128, 127, 0, 5), "word packing")
check(sample & 0xFF == 1 and (sample >> 8) & 0xFF == 0xFE, "low byte is XI of symbol 0")

# CORDIC AND SEED
check(m.CORDIC_ANGLES[0] == 2097152 and m.CORDIC_ANGLES[1] == 1238021 and m.CORDIC_ANGLES[17] == 20, "CORDIC angles")
big = 1 << 26
for turns in (0.0, 0.1, 0.25, 0.4, 0.5, -0.3, -0.05):
    angle = m.cordic_angle(round(big * math.cos(2 * math.pi * turns)), round(big * math.sin(2 * math.pi * turns)))
    check(abs(to_turns((angle - round(turns * (1 << 24))) & m.MASK24)) < 4e-6, f"CORDIC angle at {turns} turn")
for frequency in (0.0, 0.01, -0.03, 0.07, -0.1, 0.12):
    seed = m.coarse_seed(tone_words(frequency, 0.3, 64, qpsk=True))
    check(abs(to_turns(seed) - frequency) < 2e-3, f"seed of a tone at {frequency} is {to_turns(seed):.5f}")
check(m.coarse_seed([0] * 32) == sum(m.CORDIC_ANGLES) >> 2, "seed of silence turns every step positive")

# SEED OVER THE WEST AMPLITUDE RANGE
# Noisy bursts as the case generator makes them, across the seed range. At 24 per axis every fourth-power term
# rounds to zero, which the bound must reject.
SEED_BOUNDS = {32: 4e-3, 512: 1.5e-3}


def worst_seed_error(amplitude, head_length):
    worst = 0.0
    for index, frequency in enumerate((-0.12, -0.07, -0.02, 0.0, 0.03, 0.08, 0.12)):
        for repeat in range(2):
            words = gen_cases.qpsk_burst(300 + 10 * index + repeat, head_length, amplitude, frequency,
                                         noise=2.0 + amplitude / 25.0)
            error = (to_turns(m.coarse_seed(words)) - frequency + 0.5) % 1.0 - 0.5
            worst = max(worst, abs(error))
    return worst


for amplitude in (48, 88):
    for head_length, bound in SEED_BOUNDS.items():
        error = worst_seed_error(amplitude, head_length)
        check(error < bound, f"seed error {error:.5f} at {amplitude} per axis, H = {head_length}")
check(worst_seed_error(24, 32) > SEED_BOUNDS[32], "seed at 24 per axis rejected by the bound")

# SELECTOR PHASE ARITHMETIC
results = [(1000, 5000, 90), (2000, 7000, 80), (3000, 9000, 80), (4000, 11000, 100)]
f_sel, phi_0, error, engine = m.select(results, 64)
check((engine, error) == (1, 80), "lowest error, lowest index on a tie")
check(f_sel == (-2000) & m.MASK24 and phi_0 == (7000 - 1 * f_sel) & m.MASK24, "backward winner")
results = [(1000, 5000, 70), (2000, 7000, 80), (3000, 9000, 60), (4000, 11000, 100)]
f_sel, phi_0, error, engine = m.select(results, 64)
check(engine == 2 and f_sel == 3000 and phi_0 == (9000 - (4 * 63 + 2) * 3000) & m.MASK24, "forward winner")

# LOOP AND WHOLE BURST
words = tone_words(0.05, 0.17, 160, qpsk=True)
outcome = m.process_burst(words, 128, m.DEFAULT_GAINS, 4)
check(abs(to_turns(outcome["f_sel"]) - 0.05) < 1e-3, f"selected frequency {to_turns(outcome['f_sel']):.5f}")
symbol_phase = (to_turns(outcome["phi_0"]) - 0.17) * 4
check(abs(symbol_phase - round(symbol_phase)) < 0.25, "phase at symbol 0 within a quarter-turn ambiguity")
for w in (100, 127):
    for xi, xq, yi, yq in m.split_word(outcome["out_words"][w]):
        angle = math.degrees(math.atan2(xq, xi)) % 90
        check(abs(angle - 45) < 8 and (xi, xq) == (yi, yq), f"derotated word {w} lies on the QPSK points")
forward = m.loop_engine(words[:128], 0, False, outcome["seed"], 16, 4)
backward = m.loop_engine(words[:128], 1, True, outcome["seed"], 16, 4)
check(abs(to_turns(forward[0]) - 0.05) < 1e-3, "forward engine tracks the tone")
check(abs(to_turns(backward[0]) + 0.05) < 1e-3, "backward engine tracks the negative tone")
check(forward[2] < (1 << 20), "error measure fits 20 bits")

# ACCEPTANCE
burst_words = tone_words(0.02, 0.0, 80)
bursts = [dict(start=100, number=3, words=burst_words), dict(start=200, number=4, words=burst_words),
          dict(start=150, number=5, words=burst_words), dict(start=500, number=7, words=burst_words, missing=[5])]
grants = [(10, m.make_grant(80, 2)), (11, m.make_grant(80, 3)), (12, m.make_grant(20, 4)),
          (13, m.make_grant(64, 5)), (300, m.make_grant(80, 6)), (301, m.make_grant(64, 7))]
outcome = m.simulate_acceptance(dict(enable=1, head_length=32), bursts, grants)
counters = outcome["counters"]
check([b["start"] for b in outcome["accepted"]] == [100, 500], "accepted bursts")
check([b["reason"] for b in outcome["dropped"]] == ["DROP_SPACING", "DROP_NO_GRANT"], "drop reasons")
check(counters["GRANT_DISCARD"] == 3 and counters["MISSING_WORDS"] == 1, "discards and missing words")
check(counters["RESULT_OVERWRITE"] == 1 and counters["BURSTS"] == 2, "results and bursts")
check(outcome["accepted"][1]["east_start"] == 500 + 64 + 56, "East start at 2H + 56")

if failures:
    print(f"{len(failures)} model checks failed")
    sys.exit(1)
print("model checks passed")

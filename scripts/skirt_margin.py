#!/usr/bin/env python3
"""Floating-point model of the envelope, CIC, transform and average behind the
factors of the peak search."""
import sys
from multiprocessing import Pool

import numpy as np

ROLLOFFS = (0.2, 0.25, 0.35, 0.5)
SEEDS = range(8)
FRAMES = 8
BIN_LO = 185
BIN_HI = 420
PTM_THRESH = 48

# (mode clock in MHz, log2 R, rate in MBd); the walk of each mode takes the
# first window that holds the line, so lines in the overlap of two windows
# appear only in the first
CASES = [
    (78.75, 1, 6.0), (78.75, 1, 6.42), (78.75, 1, 6.8), (78.75, 1, 6.9), (78.75, 1, 6.96),
    (78.75, 1, 7.0), (78.75, 1, 7.05), (78.75, 1, 7.2), (78.75, 1, 7.5), (78.75, 1, 10.0),
    (78.75, 1, 12.0), (78.75, 1, 15.0),
    (78.75, 2, 3.6), (78.75, 2, 5.5), (78.75, 2, 7.0),
    (78.75, 3, 1.8), (78.75, 3, 2.0), (78.75, 3, 3.0),
    (40.0, 3, 0.92), (40.0, 3, 1.0), (40.0, 3, 1.3), (40.0, 3, 1.6), (40.0, 3, 1.8),
    (40.0, 3, 1.846), (40.0, 3, 1.88), (40.0, 3, 1.92), (40.0, 3, 1.96), (40.0, 3, 1.98),
    (40.0, 3, 2.0),
    (40.0, 4, 0.5), (40.0, 5, 0.25), (40.0, 6, 0.12), (40.0, 6, 0.2), (40.0, 6, 0.242),
    (40.0, 6, 0.1), (40.0, 6, 0.105), (40.0, 7, 0.1),
]


def rrc(t, beta):
    t = np.asarray(t, float)
    h = np.empty_like(t)
    centre = np.abs(t) < 1e-9
    edge = np.abs(np.abs(4 * beta * t) - 1) < 1e-9
    rest = ~(centre | edge)
    x = 4 * beta * t[rest]
    h[centre] = 1 - beta + 4 * beta / np.pi
    h[edge] = beta / np.sqrt(2) * ((1 + 2 / np.pi) * np.sin(np.pi / (4 * beta))
                                   + (1 - 2 / np.pi) * np.cos(np.pi / (4 * beta)))
    h[rest] = (np.sin(np.pi * t[rest] * (1 - beta)) + x * np.cos(np.pi * t[rest] * (1 + beta))) \
        / (np.pi * t[rest] * (1 - x * x))
    return h


def samples(count, rate, clock, beta, rng):
    per_symbol = clock / rate
    symbols = (rng.choice([-1, 1], int(count / per_symbol) + 40)
               + 1j * rng.choice([-1, 1], int(count / per_symbol) + 40))
    t = np.arange(count) / per_symbol + 20
    base = np.floor(t).astype(int)
    signal = np.zeros(count, complex)
    for offset in range(-10, 11):
        signal += symbols[base + offset] * rrc(t - base - offset, beta)
    signal *= np.exp(2j * np.pi * 0.003 * np.arange(count))
    i = np.clip(np.round(700 * signal.real + rng.integers(-20, 21, count)), -2048, 2047)
    q = np.clip(np.round(700 * signal.imag + rng.integers(-20, 21, count)), -2048, 2047)
    return i, q


def cic(envelope, log2r):
    state = envelope.astype(np.int64).astype(np.uint64)
    for _ in range(4):
        state = np.cumsum(state, dtype=np.uint64)
    output = state[(1 << log2r) - 1::1 << log2r]
    for _ in range(4):
        output = np.diff(np.concatenate([np.zeros(1, np.uint64), output])).astype(np.uint64)
    return np.minimum(output.astype(np.int64) >> (4 * log2r + 9), 32767)[4:].astype(float)


def average(rate, clock, log2r, beta, seed):
    rng = np.random.default_rng(seed)
    stride = {1: 4, 2: 2}.get(log2r, 1)
    i, q = samples((FRAMES * stride * 1024 + 8) << log2r, rate, clock, beta, rng)
    decimated = cic(i * i + q * q, log2r)
    total = np.zeros(512)
    for frame in range(FRAMES):
        start = frame * stride * 1024
        bins = np.fft.fft(decimated[start:start + 1024])[:512] / 1024
        total += np.floor(np.abs(bins) ** 2 / 64)
    return np.minimum(total, 2.0 ** 32 - 1)


def search(avg):
    """The specified rule: returns pass, peak bin and the figures behind it."""
    index = np.arange(512)
    neighbour = np.maximum(avg[(index - 4) % 512], avg[(index + 4) % 512])
    excess = avg - 6 * neighbour
    order = [k for first in range(BIN_LO, BIN_LO + 4) for k in range(first, BIN_HI + 1, 4)]
    best = max(order, key=lambda k: (excess[k], -order.index(k)))
    peak = avg[best] if excess[best] > 0 else 0
    reference = sum(avg[(best + d) % 512] + avg[(best - d) % 512] for d in range(2, 10))
    lower = [avg[k] for k in range(BIN_LO // 2 + 1, BIN_LO) if excess[k] > 0]
    lower_max = max(lower, default=0)
    passes = peak > 0 and 256 * peak >= PTM_THRESH * reference and lower_max <= 4 * peak
    return passes, best, peak, reference, lower_max, excess


def judge(case):
    (clock, log2r, rate), beta, seed = case
    return case, search(average(rate, clock, log2r, beta, seed))


def main():
    cases = [(c, beta, seed) for c in CASES for beta in ROLLOFFS for seed in SEEDS]
    with Pool(8) as pool:
        results = pool.map(judge, cases, chunksize=4)
    wrong = 0
    selection = standing = mean_ratio = float("inf")
    lower_inside = 0.0
    lower_below = float("inf")
    rows = {}
    for ((clock, log2r, rate), beta, seed), (passes, best, peak, reference, lower_max, excess) in results:
        line = rate / (clock / (1 << log2r) / 1024)
        inside = BIN_LO <= line <= BIN_HI
        if inside:
            right = passes and abs(best - line) <= 1
            others = [excess[k] for k in range(BIN_LO, BIN_HI + 1) if abs(k - line) > 2]
            if right:
                selection = min(selection, excess[best] / max(max(others), 1))
                neighbour = (peak - excess[best]) / 6
                standing = min(standing, peak / max(6 * neighbour, 1))
                mean_ratio = min(mean_ratio, 256 * peak / max(PTM_THRESH * reference, 1))
                lower_inside = max(lower_inside, lower_max / peak)
        else:
            right = not passes
            if peak:
                lower_below = min(lower_below, lower_max / (4 * peak))
        wrong += not right
        cell = f"{best}{'' if passes else 'x'}{'' if right else '!'}"
        rows.setdefault((clock, log2r, rate, beta, line), []).append(cell)
    for (clock, log2r, rate, beta, line), cells in rows.items():
        print(f"{clock:6.2f} MHz R {1 << log2r:3d} {rate:6.3f} MBd line {line:6.1f} "
              f"roll-off {beta:4.2f}  " + " ".join(f"{cell:>5}" for cell in cells))
    print("bins: x failed the test, ! the wrong outcome")
    print(f"smallest excess of a line over the largest other excess: {selection:.2f}")
    print(f"smallest line over 6 times its larger neighbour four away: {standing:.2f}")
    print(f"smallest 256 * peak over PTM_THRESH * reference: {mean_ratio:.2f}")
    print(f"largest lower bin that stands out, over the peak of a line inside: {lower_inside:.2f}")
    print(f"smallest lower bin that stands out over 4 * peak, for a line below: {lower_below:.2f}")
    print(f"wrong outcomes: {wrong} of {len(results)}")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())

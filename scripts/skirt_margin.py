#!/usr/bin/env python3
"""Floating-point model of the envelope, CIC, transform and average behind the
factor of the peak search's lower-range test."""
import sys

import numpy as np

ROLLOFFS = (0.2, 0.35, 0.5)
SEEDS = range(4)
FRAMES = 8
BIN_LO = 185
BIN_HI = 420
PTM_THRESH = 48

# (mode clock in MHz, log2 R, rate in MBd, line inside the window)
CASES = [
    (78.75, 1, 6.0, False), (78.75, 1, 6.42, False), (78.75, 1, 6.8, False),
    (78.75, 1, 6.9, False), (78.75, 1, 7.0, False), (78.75, 1, 7.05, False),
    (40.0, 6, 0.1, False),
    (78.75, 1, 7.2, True), (78.75, 1, 7.5, True), (78.75, 1, 10.0, True),
    (78.75, 1, 12.0, True), (78.75, 1, 15.0, True),
    (78.75, 2, 3.6, True), (78.75, 2, 5.5, True), (78.75, 2, 7.0, True),
    (78.75, 3, 1.8, True), (78.75, 3, 2.0, True),
    (40.0, 3, 1.0, True), (40.0, 3, 2.0, True),
    (40.0, 6, 0.12, True), (40.0, 6, 0.2, True), (40.0, 7, 0.1, True),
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


def main():
    skirt_worst = 0.0
    line_worst = float("inf")
    for clock, log2r, rate, inside in CASES:
        line = rate / (clock / (1 << log2r) / 1024)
        for beta in ROLLOFFS:
            cells = []
            for seed in SEEDS:
                avg = average(rate, clock, log2r, beta, seed)
                window = avg[BIN_LO:BIN_HI + 1]
                peak = window.max()
                lower_max = avg[BIN_LO // 2 + 1:BIN_LO].max()
                passes = peak > 0 and 16 * peak * window.size >= PTM_THRESH * window.sum()
                ratio = lower_max / peak if peak else float("inf")
                if passes and inside:
                    line_worst = min(line_worst, 1 / ratio)
                if passes and not inside:
                    skirt_worst = max(skirt_worst, 1 / ratio)
                ptm = 16 * peak * window.size / (16 * window.sum()) if window.sum() else 0
                cells.append(f"{BIN_LO + window.argmax()}:{ptm:5.1f}:{ratio:8.3f}")
            print(f"{clock:6.2f} MHz R {1 << log2r:3d} {rate:6.3f} MBd line {line:6.1f} "
                  f"roll-off {beta:4.2f}  " + "  ".join(cells))
    print(f"largest skirt peak / line below, where the peak-to-mean test passes: {skirt_worst:.3f}")
    print(f"smallest line / lower_max, where the peak-to-mean test passes: {line_worst:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

"""Pincer-CPR test signals"""

import cmath
import math
import random

SAMPLES_PER_SYMBOL = 4
QAM_LEVELS = (-48, -16, 16, 48)
PULSE_SPAN = 4


def raised_cosine(t, beta):
    """Raised-cosine pulse at t symbols, zero at every other symbol instant."""
    if t == 0:
        return 1.0
    if beta and abs(abs(2 * beta * t) - 1) < 1e-12:
        return math.pi / 4 * math.sin(math.pi / (2 * beta)) / (math.pi / (2 * beta))
    core = math.sin(math.pi * t) / (math.pi * t)
    return core * math.cos(math.pi * beta * t) / (1 - (2 * beta * t) ** 2)


def qam16_symbols(count, rng):
    return [complex(rng.choice(QAM_LEVELS), rng.choice(QAM_LEVELS)) for _ in range(count)]


def if_blocks(symbols, offset=0, phase=0.0, steps=(), noise=0.0, beta=0.25, seed=1):
    """Real IF samples of a symbol list, grouped into blocks of 16.

    The carrier advances a quarter turn per sample plus offset / 2^24 turn
    per symbol, so offset is in NCO units. phase is in turns at symbol 0,
    and each (symbol, turns) in steps adds a carrier phase step from the
    sample before that symbol's instant on. noise is the standard deviation
    of added Gaussian noise in sample units.
    """
    rng = random.Random(seed)
    count = len(symbols) * SAMPLES_PER_SYMBOL
    span = PULSE_SPAN * SAMPLES_PER_SYMBOL
    pulse = [raised_cosine(t / SAMPLES_PER_SYMBOL, beta) for t in range(-span, span + 1)]
    samples = []
    for m in range(count):
        base = 0j
        nearest = m // SAMPLES_PER_SYMBOL
        for n in range(nearest - PULSE_SPAN, nearest + PULSE_SPAN + 2):
            t = m - SAMPLES_PER_SYMBOL * n
            if 0 <= n < len(symbols) and -span <= t <= span:
                base += symbols[n] * pulse[t + span]
        turns = phase + m / SAMPLES_PER_SYMBOL * (1 + offset / 2 ** 24)
        for symbol, delta in steps:
            if m >= SAMPLES_PER_SYMBOL * symbol - SAMPLES_PER_SYMBOL // 2:
                turns += delta
        value = (base * cmath.exp(2j * math.pi * (turns % 1.0))).real
        if noise:
            value += rng.gauss(0.0, noise)
        samples.append(max(-128, min(127, round(value))))
    return [tuple(samples[i:i + 16]) for i in range(0, count, 16)]


def zero_blocks(count):
    return [tuple([0] * 16) for _ in range(count)]


def fullscale_blocks(count, seed=1):
    """Full-scale patterns that drive the Hilbert sum and the mixer to their limits."""
    rng = random.Random(seed)
    blocks = []
    for b in range(count):
        kind = b % 4
        if kind == 0:
            # Alternate sign about each instant, the worst case for Q_h
            block = [127 if (i % 4) in (1, 2) else -128 for i in range(16)]
        elif kind == 1:
            block = [-128 if (i % 4) in (1, 2) else 127 for i in range(16)]
        elif kind == 2:
            block = [rng.choice((-128, 127)) for _ in range(16)]
        else:
            block = [rng.randint(-128, 127) for _ in range(16)]
        blocks.append(tuple(block))
    return blocks

"""Pincer-CPR reference model"""

import math
from dataclasses import dataclass, replace

WORD_BITS = 24
WORD_MASK = (1 << WORD_BITS) - 1
HILBERT_TAPS = (162, 50, 26, 15, 8, 4, 2, 1)
LEVELS = (-48, -16, 16, 48)
WINDOW_HALF = 16
SLIP_COUNT_MAX = 0xFFFF


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def table_sin(index):
    return round(127 * math.sin(2 * math.pi * index / 256))


def table_cos(index):
    return round(127 * math.cos(2 * math.pi * index / 256))


def slice_level(value):
    if value < -32:
        return -48
    if value < 0:
        return -16
    if value < 32:
        return 16
    return 48


@dataclass(frozen=True)
class Config:
    f_init: int = 0
    kp: int = 0x400
    ki: int = 0x8
    loop_en: int = 1
    slip_clear: bool = False


RESET_CONFIG = Config()


class Model:
    """Block-by-block model of the core.

    step() is one accepted block: the advance at which the block just taken
    into the input register moves every stage. Configuration set with
    configure() between two steps is read by the stages named in the
    Pipeline section of the specification at the next step.
    """

    def __init__(self, phases=16, config=RESET_CONFIG):
        if not 12 <= phases <= 20 or phases % 2:
            raise ValueError("PHASES must be even, from 12 to 20")
        self.phases = phases
        self.turn = 4 * phases
        extra = 1 if phases > 16 else 0

        # Register offsets from the decision on, one more with a third
        # minimum-search stage
        self.kp_offset = 31 + extra
        self.f_offset = 32 + extra
        self.unwrap_offset = 30 + extra
        self.output_offset = 33 + extra
        self.word_delay = 30 + extra

        self.cos_const = [round(256 * math.cos(2 * math.pi * a / self.turn)) for a in range(self.turn)]
        self.sin_const = [round(256 * math.sin(2 * math.pi * a / self.turn)) for a in range(self.turn)]
        self.distance_cache = [dict() for _ in range(phases)]
        self.reset(config)

    # reset and configuration

    def reset(self, config):
        self.config = replace(config, slip_clear=False)
        self.blocks = 0
        self.history = []
        self.acc = 0
        self.first_word = config.f_init & WORD_MASK
        self.z = []
        self.distances = [[] for _ in range(self.phases)]
        self.decisions = []
        self.theta = []
        self.slopes = []
        self.kp_terms = {}
        self.ki_terms = {}
        self.words = {}
        self.integrator = 0
        self.slips = 0
        self.slip_log = []
        self.mix_saturations = 0
        self.out_saturations = 0

    def configure(self, config):
        loop_fields = (config.f_init, config.kp, config.ki, config.loop_en)
        current = (self.config.f_init, self.config.kp, self.config.ki, self.config.loop_en)
        if self.blocks and self.blocks < self.output_offset + 1 and loop_fields != current:
            raise ValueError("configuration change before the first words reach the NCO")
        if not self.blocks and config.f_init != self.first_word:
            raise ValueError("f_init change after the core left reset and before its first block")
        self.config = replace(config, slip_clear=False)
        if config.slip_clear:
            self.slips = 0

    @property
    def freq_word(self):
        """FREQ_WORD, the word at the NCO after the last step."""
        block = self.blocks - 1 - (self.word_delay + 2)
        return self.words[block] if block >= 0 else self.first_word

    @property
    def slip_count(self):
        return self.slips

    # arithmetic of one block

    def analytic(self, block):
        """I_h and Q_h at the four symbol instants of a block."""
        samples = []
        for index in (block - 1, block, block + 1):
            if 0 <= index < len(self.history):
                samples.extend(self.history[index])
            else:
                samples.extend([0] * 16)
        result = []
        for k in range(4):
            m = 16 + 4 * k
            q = 0
            for j, tap in enumerate(HILBERT_TAPS, start=1):
                q += tap * (samples[m - (2 * j - 1)] - samples[m + (2 * j - 1)])
            result.append((256 * samples[m], q))
        return result

    def mix(self, analytic, acc, word):
        symbols = []
        for k, (i_h, q_h) in enumerate(analytic):
            phase = (acc + k * word) & WORD_MASK
            index = phase >> 16
            t_sin = table_sin(index)
            t_cos = table_cos(index)
            raw_i = rnd(i_h * t_cos + q_h * t_sin, 12)
            raw_q = rnd(q_h * t_cos - i_h * t_sin, 12)
            z_i = sat(raw_i, 11)
            z_q = sat(raw_q, 11)
            if (z_i, z_q) != (raw_i, raw_q):
                self.mix_saturations += 1
            symbols.append((z_i, z_q))
        return symbols

    def distance(self, lane, s_i, s_q):
        cache = self.distance_cache[lane]
        key = (s_i << 8) | (s_q & 0xFF)
        value = cache.get(key)
        if value is None:
            c = self.cos_const[lane]
            s = self.sin_const[lane]
            y_i = rnd(s_i * c + s_q * s, 8)
            y_q = rnd(s_q * c - s_i * s, 8)
            value = min(255, abs(y_i - slice_level(y_i)) + abs(y_q - slice_level(y_q)))
            cache[key] = value
        return value

    def wrap_step(self, difference):
        half = self.phases // 2
        return (difference + half) % self.phases - half

    def derotate(self, symbol, theta):
        z_i, z_q = symbol
        c = self.cos_const[theta]
        s = self.sin_const[theta]
        raw_i = rnd(z_i * c + z_q * s, 11)
        raw_q = rnd(z_q * c - z_i * s, 11)
        out_i = sat(raw_i, 8)
        out_q = sat(raw_q, 8)
        if (out_i, out_q) != (raw_i, raw_q):
            self.out_saturations += 1
        return out_i, out_q

    # stages, each at the step that loads its register

    def window_sum(self, lane, symbol):
        low = max(0, symbol - 4 * WINDOW_HALF + 1)
        high = symbol + 4 * WINDOW_HALF
        return sum(self.distances[lane][low:high + 1])

    def decide(self, block):
        for k in range(4):
            symbol = 4 * block + k
            sums = [self.window_sum(lane, symbol) for lane in range(self.phases)]
            self.decisions.append(sums.index(min(sums)))

    def unwrap(self, block):
        slope = 0
        for k in range(4):
            symbol = 4 * block + k
            index = self.decisions[symbol]
            if symbol == 0:
                step = 0
                theta = index
            else:
                step = self.wrap_step(index - self.decisions[symbol - 1])
                theta = (self.theta[-1] + step) % self.turn
            self.theta.append(theta)
            slope += step
            if 4 * abs(step) >= self.phases:
                self.slip_log.append(symbol)
                self.slips = min(SLIP_COUNT_MAX, self.slips + 1)
        self.slopes.append(slope)

    def loop_terms(self, block):
        slope = self.slopes[block]
        self.kp_terms[block] = (self.config.kp * slope) & WORD_MASK
        self.ki_terms[block] = (self.config.ki * slope) & WORD_MASK

    def loop_word(self, block):
        if self.config.loop_en:
            word = self.config.f_init + self.kp_terms.pop(block) + self.integrator
            self.integrator = (self.integrator + self.ki_terms.pop(block)) & WORD_MASK
        else:
            self.kp_terms.pop(block)
            self.ki_terms.pop(block)
            word = self.config.f_init
            self.integrator = 0
        self.words[block] = word & WORD_MASK
        self.words.pop(block - 4, None)

    def step(self, samples):
        """Accept one block of 16 samples; returns the output block or None."""
        if len(samples) != 16 or any(not -128 <= value <= 127 for value in samples):
            raise ValueError("a block is sixteen 8-bit samples")
        n = self.blocks
        self.history.append(tuple(samples))
        self.blocks += 1

        unwrap_block = n - (self.unwrap_offset - 1)
        if unwrap_block >= 0:
            self.unwrap(unwrap_block)
        kp_block = n - (self.kp_offset - 1)
        if kp_block >= 0:
            self.loop_terms(kp_block)
        word_block = n - (self.f_offset - 1)
        if word_block >= 0:
            self.loop_word(word_block)

        mixed = n - 1
        if mixed >= 0:
            source = mixed - self.word_delay
            word = self.words[source] if source >= 0 else self.first_word
            symbols = self.mix(self.analytic(mixed), self.acc, word)
            self.acc = (self.acc + 4 * word) & WORD_MASK
            self.z.append(symbols)
            for lane in range(self.phases):
                row = self.distances[lane]
                for z_i, z_q in symbols:
                    row.append(self.distance(lane, z_i >> 3, z_q >> 3))
            decided = mixed - WINDOW_HALF
            if decided >= 0:
                self.decide(decided)

        out_block = n - (self.output_offset - 1)
        if out_block < 0:
            return None
        return [self.derotate(self.z[out_block][k], self.theta[4 * out_block + k]) for k in range(4)]


def pack_output(symbols):
    """(out_sym_q, out_sym_i) words of one output block."""
    word_i = 0
    word_q = 0
    for k, (out_i, out_q) in enumerate(symbols):
        word_i |= (out_i & 0xFF) << (8 * k)
        word_q |= (out_q & 0xFF) << (8 * k)
    return word_q, word_i


def pack_samples(samples):
    word = 0
    for i, value in enumerate(samples):
        word |= (value & 0xFF) << (8 * i)
    return word

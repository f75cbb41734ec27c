# -----------------------------------------------------------------------------
# cocoon_model.py  Bit-exact reference model of the echo datapath
# -----------------------------------------------------------------------------

import math

NUM_ENGINES    = 4
BINS           = 8
CAPTURE_DEPTH  = 4096
MIN_DELAY      = 4
PROFILES       = 64
BANK_WORDS     = PROFILES * BINS
COEF_BASE      = 0x1000
COEF_STRIDE    = 0x200
COEF_REGION    = 0x1000
ID_BASE        = 0xC0C00001


# =============================================================================
# Bit fields
# =============================================================================

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def pack_sample(i, q):
    return ((i & 0xFFF) << 12) | (q & 0xFFF)


def unpack_sample(sample):
    return to_signed(sample >> 12, 12), to_signed(sample, 12)


def pack_coef(h_i, h_q, shift, spare=0):
    return ((spare & 0xF) << 28) | ((shift & 0xF) << 24) | ((h_q & 0xFFF) << 12) | (h_i & 0xFFF)


def unpack_coef(word):
    return to_signed(word, 12), to_signed(word >> 12, 12), (word >> 24) & 0xF


def coef_register_address(engine, profile, bin_index):
    return COEF_BASE + COEF_STRIDE * engine + BINS * profile + bin_index


def coef_location(address, num_engines=NUM_ENGINES):
    # Banks at or above the engine count do not exist and answer BAD_ADDRESS
    offset = address - COEF_BASE
    if offset < 0 or offset >= COEF_REGION:
        return None
    engine, word = divmod(offset, COEF_STRIDE)
    if engine >= num_engines:
        return None
    profile, bin_index = divmod(word, BINS)
    return engine, profile, bin_index


def id_value(num_engines=NUM_ENGINES):
    return ID_BASE | ((num_engines & 0xFF) << 8)


# =============================================================================
# Lane and transmit words
# =============================================================================

def lane_words(sample):
    return [(sample >> (18 - 6 * lane)) & 0x3F for lane in range(4)]


def lane_half_words(word):
    return (word >> 3) & 0x7, word & 0x7


def tx_words(sample):
    return [((sample >> (21 - 3 * k)) & 0x7, 1 if k == 0 else 0) for k in range(8)]


# =============================================================================
# Convolver arithmetic
# =============================================================================

def complex_product(x_i, x_q, h_i, h_q):
    return x_i * h_i - x_q * h_q, x_i * h_q + x_q * h_i


def bin_product(sample, coef_word):
    x_i, x_q = unpack_sample(sample)
    h_i, h_q, shift = unpack_coef(coef_word)
    p_i, p_q = complex_product(x_i, x_q, h_i, h_q)

    # Python's >> on negative integers is a floor, as the hardware's >>>
    return p_i >> shift, p_q >> shift


def engine_sum(taps, coef_words):
    sum_i = 0
    sum_q = 0
    for sample, word in zip(taps, coef_words):
        p_i, p_q = bin_product(sample, word)
        sum_i += p_i
        sum_q += p_q
    return sum_i, sum_q


def output_scale(total, shift):
    if shift:
        total = (total + (1 << (shift - 1))) >> shift
    return saturate(total, 13)


# =============================================================================
# Doppler rotator
# =============================================================================

def _round_half_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


QUARTER_TABLE = [_round_half_away(2047 * math.sin(math.pi * r / 512)) for r in range(257)]


def table_sine(angle):
    angle &= 0x3FF
    quadrant = angle >> 8
    r = angle & 0xFF
    if quadrant == 0:
        return QUARTER_TABLE[r]
    if quadrant == 1:
        return QUARTER_TABLE[256 - r]
    if quadrant == 2:
        return -QUARTER_TABLE[r]
    return -QUARTER_TABLE[256 - r]


def table_cosine(angle):
    return table_sine(angle + 256)


def rotate(t_i, t_q, phase):
    angle = (phase >> 22) & 0x3FF
    sine = table_sine(angle)
    cosine = table_cosine(angle)
    r_i = t_i * cosine - t_q * sine
    r_q = t_i * sine + t_q * cosine
    return saturate((r_i + 1024) >> 11, 12), saturate((r_q + 1024) >> 11, 12)


# =============================================================================
# Profile sequencer
# =============================================================================

def next_profile(profile, first, last, written=None, step_pending=False):
    if written is not None:
        return written & 0x3F
    if step_pending:
        return first & 0x3F if profile == last else (profile + 1) & 0x3F
    return profile


class ProfileSequencer:

    def __init__(self):
        self.reset()

    def reset(self):
        self.profile = 0
        self.first = 0
        self.last = 0
        self.trigger_count = 0
        self.written = None
        self.step_pending = False

    def set_range(self, first, last):
        self.first = first & 0x3F
        self.last = last & 0x3F

    def write(self, value):
        self.written = value & 0x3F

    def trigger(self):
        self.trigger_count = (self.trigger_count + 1) & 0xFFFF
        self.step_pending = True

    def boundary(self):
        self.profile = next_profile(self.profile, self.first, self.last,
                                    self.written, self.step_pending)
        self.written = None
        self.step_pending = False
        return self.profile


# =============================================================================
# Datapath
# =============================================================================

class Settings:

    def __init__(self, run=0, range_delay=MIN_DELAY, output_shift=0,
                 doppler_step=0, profile=0):
        self.run = run
        self.range_delay = range_delay
        self.output_shift = output_shift
        self.doppler_step = doppler_step
        self.profile = profile


class EchoPath:

    def __init__(self, num_engines=NUM_ENGINES):
        self.num_engines = num_engines
        self.taps_total = BINS * num_engines
        self.banks = [[0] * BANK_WORDS for _ in range(num_engines)]
        self.capture = [0] * CAPTURE_DEPTH
        self.reset()

    def reset(self):
        # Capture contents survive a reset, only the written count clears
        self.written = 0
        self.taps = [0] * self.taps_total
        self.phase = 0
        self.last_total = (0, 0)
        self.last_sum = (0, 0)
        self.last_phase = 0

    # ---- memory access ------------------------------------------------------

    def write_coef(self, engine, profile, bin_index, word):
        self.banks[engine][BINS * profile + bin_index] = word & 0xFFFFFFFF

    def read_coef(self, engine, profile, bin_index):
        return self.banks[engine][BINS * profile + bin_index]

    def capture_word(self, word):
        return self.capture[2 * word] | (self.capture[2 * word + 1] << 24)

    def capture_read(self, word, half):
        return (self.capture_word(word) >> (32 * half)) & 0xFFFFFFFF

    def capture_write(self, word, half, data):
        value = self.capture_word(word)
        mask = 0xFFFFFFFF << (32 * half)
        value = (value & ~mask) | ((data & 0xFFFFFFFF) << (32 * half))
        self.capture[2 * word] = value & 0xFFFFFF
        self.capture[2 * word + 1] = (value >> 24) & 0xFFFFFF

    # ---- one output sample --------------------------------------------------

    def delayed_sample(self, n, range_delay):
        delay = max(range_delay, MIN_DELAY)
        if n - delay < 0:
            return 0
        return self.capture[(n - delay) % CAPTURE_DEPTH]

    def step(self, sample, settings):
        n = self.written
        self.capture[n % CAPTURE_DEPTH] = sample & 0xFFFFFF
        self.written = n + 1

        # Sample n is stored first, but a delay of at least 4 never reads it
        delayed = self.delayed_sample(n, settings.range_delay)
        self.taps = [delayed] + self.taps[:-1]

        sum_i = 0
        sum_q = 0
        for engine in range(self.num_engines):
            base = BINS * settings.profile
            words = self.banks[engine][base:base + BINS]
            taps = self.taps[BINS * engine:BINS * (engine + 1)]
            a_i, a_q = engine_sum(taps, words)
            sum_i += a_i
            sum_q += a_q

        self.last_total = (sum_i, sum_q)
        t_i = output_scale(sum_i, settings.output_shift)
        t_q = output_scale(sum_q, settings.output_shift)
        self.last_sum = (t_i, t_q)

        if not settings.run:
            self.phase = 0
            self.last_phase = 0
            return 0

        self.last_phase = self.phase
        y_i, y_q = rotate(t_i, t_q, self.phase)
        self.phase = (self.phase + settings.doppler_step) & 0xFFFFFFFF
        return pack_sample(y_i, y_q)

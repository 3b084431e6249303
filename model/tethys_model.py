"""Bit-exact reference model of tethys_demux."""

import math
from collections import deque

RECEIVERS = 4
BRANCHES = 8
KEPT_BANDS = 4
CHANNELS = 16
CHIRP_SAMPLES = 1024
BAND_SAMPLES = 128
RECORD_WORDS = 64
PHASE_MODULUS = 1 << 24

# Register map
ID = 0x0000
RX_ENABLE = 0x0001
CHIRP_CONTROL = 0x0002
COUPLING_ENABLE = 0x0003
STATUS = 0x0004
CHIRP_COUNT = 0x0005
SHORT_COUNT = 0x0006
OVERRUN_COUNT = 0x0007
SATURATION = 0x0008
IQ_SWAP = 0x0009
COEFFICIENT = 0x0100
WEIGHT_A = 0x0200
WEIGHT_B = 0x0201
OFFSET_STEP = 0x0300
CHIRP_STEP = 0x0304
START_PHASE = 0x0308
PROFILE = 0x1000

ID_VALUE = 0x54440003
COUNTER_MAX = 0xFFFF

# Saturation flag stages, flag 4*stage + receiver
FRONT_END = 0
CANCELLER = 1
ROTATOR = 2
COUPLING = 3

# Bank states
FREE = 0
WRITING = 1
FULL = 2
STREAMING = 3

# Branch phase offsets, 2**15 * e^(j*pi*p/8)
PHASE_OFFSET = (
    (32768, 0),
    (30274, 12540),
    (23170, 23170),
    (12540, 30274),
    (0, 32768),
    (-12540, 30274),
    (-23170, 23170),
    (-30274, 12540),
)

# FFT kernel, 2**15 * e^(j*2*pi*n/8)
TWIDDLE = (
    (32768, 0),
    (23170, 23170),
    (0, 32768),
    (-23170, 23170),
    (-32768, 0),
    (-23170, -23170),
    (0, -32768),
    (23170, -23170),
)

QUARTER_WAVE = tuple(round(32767 * math.sin(2 * math.pi * i / 1024)) for i in range(257))


# Arithmetic

def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


class Clamp:
    """Notes whether any sat() that it was handed clamped its argument."""

    def __init__(self):
        self.hit = False


def sat(value, width, clamp=None):
    high = (1 << (width - 1)) - 1
    result = max(-high - 1, min(high, value))
    if clamp is not None and result != value:
        clamp.hit = True
    return result


def rs(value, shift, width, clamp=None):
    return (sat(rnd(value[0], shift), width, clamp), sat(rnd(value[1], shift), width, clamp))


def multiply(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def signed(field, width):
    field &= (1 << width) - 1
    return field - (1 << width) if field >> (width - 1) else field


def unsigned(value, width):
    return value & ((1 << width) - 1)


# History and polyphase bank

# The polyphase FFT structure follows Design and Implementation of a Group
# Demultiplexer for Satellite Applications, section 3.3.2 and chapter 5.

def history_taps(history, sample, count, taps):
    """Tap l of sample n is x[n - 8l], zero while n - 8l < 0.

    history holds the receiver's earlier accepted samples, newest first, and
    is never cleared between chirps. count is n.
    """
    values = [sample]
    for tap in range(1, taps):
        values.append(history[8 * tap - 1] if count >= 8 * tap else (0, 0))
    return values


def shift_history(history, sample):
    history.insert(0, sample)
    history.pop()


def polyphase_sum(taps, coefficients, clamp=None):
    total_i = sum(g * x[0] for g, x in zip(coefficients, taps))
    total_q = sum(g * x[1] for g, x in zip(coefficients, taps))
    return rs((total_i, total_q), 11, 16, clamp)


def phase_offset(value, branch, clamp=None):
    return rs(multiply(value, PHASE_OFFSET[branch]), 15, 16, clamp)


def branch_output(history, sample, count, coefficients, taps, clamp=None):
    """Branch p = 7 - (n mod 8) of sample n, after its phase offset."""
    branch = 7 - count % 8
    values = history_taps(history, sample, count, taps)
    return phase_offset(polyphase_sum(values, coefficients[branch], clamp), branch, clamp)


# FFT and sign correction

def fft8(branches, clamp=None):
    """Direct sum with the e^(+j*2*pi*k*p/8) kernel, one rounding at the end."""
    bins = []
    for k in range(BRANCHES):
        total_i = 0
        total_q = 0
        for p in range(BRANCHES):
            product = multiply(branches[p], TWIDDLE[(k * p) % BRANCHES])
            total_i += product[0]
            total_q += product[1]
        bins.append(rs((total_i, total_q), 16, 18, clamp))
    return bins


def sign_correct(bins, m, clamp=None):
    if m % 2 == 0:
        return list(bins)
    return [(sat(-x[0], 18, clamp), sat(-x[1], 18, clamp)) for x in bins]


def filter_bank(samples, coefficients, taps):
    """Band samples Y[m][k] of one receiver's chirp, from a zero history."""
    history = [(0, 0)] * (8 * (taps - 1))
    branches = [None] * BRANCHES
    vectors = []
    for count, sample in enumerate(samples):
        branch = 7 - count % 8
        branches[branch] = branch_output(history, sample, count, coefficients, taps)
        shift_history(history, sample)
        if branch == 0:
            m = count // 8
            vectors.append(sign_correct(fft8(branches), m))
    return vectors


# Canceller

def cancel(bins, band, weight_a, weight_b, clamp=None):
    k = 2 * band + 1
    centre = bins[k]
    lower = multiply(weight_a, bins[(k - 1) % BRANCHES])
    upper = multiply(weight_b, bins[(k + 1) % BRANCHES])
    error = (
        (centre[0] << 15) - lower[0] - upper[0],
        (centre[1] << 15) - lower[1] - upper[1],
    )
    return rs(error, 15, 18, clamp)


# Rotator

def rotator_phase(start, m, step):
    return (start + m * step) % PHASE_MODULUS


def rotator_index(phase):
    return ((phase + (1 << 13)) >> 14) % 1024


def sine_cosine(index):
    quadrant = index >> 8
    low = QUARTER_WAVE[index & 255]
    high = QUARTER_WAVE[256 - (index & 255)]
    return ((low, high), (high, -low), (-low, -high), (-high, low))[quadrant]


def rotate(value, sine, cosine, clamp=None):
    product = (
        value[0] * cosine + value[1] * sine,
        value[1] * cosine - value[0] * sine,
    )
    return rs(product, 17, 16, clamp)


# Coupling subtraction

def couple(value, profile, enabled, clamp=None):
    if not enabled:
        return value
    return (sat(value[0] - profile[0], 16, clamp), sat(value[1] - profile[1], 16, clamp))


# Records

def record_address(bank, channel, m):
    """Macro R0 to R3, word and half (0 for bits 31:0) of sample m of a channel."""
    return 2 * bank + channel // 8, (channel % 8) * 64 + m // 2, m % 2


def pack_sample(value):
    return unsigned(value[1], 16) << 16 | unsigned(value[0], 16)


def unpack_sample(field):
    return (signed(field, 16), signed(field >> 16, 16))


def pack_word(even, odd):
    return pack_sample(odd) << 32 | pack_sample(even)


class Demux:
    """tethys_demux from its ports and registers to its stream words.

    The model runs at the input side and has no pipeline. A vector is
    processed to the record banks as soon as its eighth sample arrives, so a
    bank is given to a chirp when its first vector completes at the input,
    a chirp's bank is full at the sample that completes it, and register
    writes act from the next sample. The block makes these decisions up to
    about 60 cycles later. Test cases must therefore keep register writes,
    consume() calls that free a bank and strobes at least 64 cycles away
    from the events they race with, or the model and the block may choose
    differently (an overrun in one and not in the other, say). The same
    margin applies to a counter clear near a strobe or an overrun.

    Call sample() before strobe() for a sample in the strobe's own cycle.
    stream holds the words that the streamer has started to offer, in
    order. Without unlimited_consumer a bank's words enter stream when the
    streamer takes the bank, and consume() takes words from it.

    SATURATION is set as a sample passes each stage, at the input side
    like everything else, so a case must not read or clear it within about
    64 cycles of a sample that may change it.

    read() returns the register's current value, not the ring's delayed
    read buffer. STATUS gives the model's bank states, which run ahead of
    the block by the pipeline latency. A profile word that was never
    written reads as None, and subtracting it raises ValueError.
    """

    def __init__(self, taps=4, unlimited_consumer=True):
        if not 3 <= taps <= 5:
            raise ValueError("taps must be 3 to 5")
        self.taps = taps
        self.unlimited_consumer = unlimited_consumer
        self.profile = [None] * (CHANNELS * BAND_SAMPLES)
        self.memory = [[[None, None] for _ in range(512)] for _ in range(4)]
        self.history = [[(0, 0)] * (8 * (taps - 1)) for _ in range(RECEIVERS)]
        self.stream = []
        self.consumed = 0
        self.reset()

    def reset(self):
        """Core reset. Profiles, bank contents and histories are kept, and
        offered words that were not consumed are lost."""
        self.rx_enable = 0
        self.iq_swap = 0
        self.restart = 1
        self.coupling_enable = 0
        self.coefficients = [[0] * self.taps for _ in range(BRANCHES)]
        self.weight_a = [(0, 0)] * CHANNELS
        self.weight_b = [(0, 0)] * CHANNELS
        self.offset_step = [0] * KEPT_BANDS
        self.chirp_step = [0] * KEPT_BANDS
        self.start_phase = [0] * KEPT_BANDS
        self.chirp_count = 0
        self.short_count = 0
        self.overrun_count = 0
        self.saturation = 0

        # Chirp control and input
        self.active = 0
        self.active_swap = 0
        self.count = [0] * RECEIVERS
        self.branches = [[None] * BRANCHES for _ in range(RECEIVERS)]
        self.first_pending = False
        self.complete = False
        self.pending_phase = [0] * KEPT_BANDS
        self.rotator_start = [0] * KEPT_BANDS

        # Writer and streamer
        self.bank_state = [FREE, FREE]
        self.bank_enables = [0, 0]
        self.writer_bank = None
        self.recording = False
        self.full_banks = deque()
        self.streaming = None
        self.stream_end = 0
        del self.stream[self.consumed:]

    @property
    def counters(self):
        return {
            "chirp": self.chirp_count,
            "short": self.short_count,
            "overrun": self.overrun_count,
        }

    # Register ring

    def write(self, address, data):
        if not 0 <= data < 1 << 32:
            raise ValueError("data must be a 32-bit unsigned value")
        if address == RX_ENABLE:
            self.rx_enable = data & 0xF
        elif address == CHIRP_CONTROL:
            self.restart = data & 1
        elif address == COUPLING_ENABLE:
            self.coupling_enable = data & 0xFFFF
        elif address == CHIRP_COUNT:
            self.chirp_count = 0
        elif address == SHORT_COUNT:
            self.short_count = 0
        elif address == OVERRUN_COUNT:
            self.overrun_count = 0
        elif address == SATURATION:
            self.saturation &= ~data
        elif address == IQ_SWAP:
            self.iq_swap = data & 0xF
        elif self._coefficient_slot(address) is not None:
            tap, branch = self._coefficient_slot(address)
            self.coefficients[branch][tap] = signed(data, 16)
        elif WEIGHT_A <= address < WEIGHT_A + 2 * CHANNELS:
            value = (signed(data, 16), signed(data >> 16, 16))
            channel = (address - WEIGHT_A) // 2
            if (address - WEIGHT_A) % 2 == 0:
                self.weight_a[channel] = value
            else:
                self.weight_b[channel] = value
        elif OFFSET_STEP <= address < OFFSET_STEP + KEPT_BANDS:
            self.offset_step[address - OFFSET_STEP] = data & 0xFFFFFF
        elif CHIRP_STEP <= address < CHIRP_STEP + KEPT_BANDS:
            self.chirp_step[address - CHIRP_STEP] = data & 0xFFFFFF
        elif START_PHASE <= address < START_PHASE + KEPT_BANDS:
            self.start_phase[address - START_PHASE] = data & 0xFFFFFF
        elif PROFILE <= address < PROFILE + CHANNELS * BAND_SAMPLES:
            self.profile[address - PROFILE] = unpack_sample(data)

    def read(self, address):
        if address == ID:
            return ID_VALUE
        if address == RX_ENABLE:
            return self.rx_enable
        if address == CHIRP_CONTROL:
            return self.restart
        if address == COUPLING_ENABLE:
            return self.coupling_enable
        if address == STATUS:
            return self.active | self.bank_state[0] << 4 | self.bank_state[1] << 6 | self.active_swap << 8
        if address == CHIRP_COUNT:
            return self.chirp_count
        if address == SHORT_COUNT:
            return self.short_count
        if address == OVERRUN_COUNT:
            return self.overrun_count
        if address == SATURATION:
            return self.saturation
        if address == IQ_SWAP:
            return self.iq_swap
        if self._coefficient_slot(address) is not None:
            tap, branch = self._coefficient_slot(address)
            return unsigned(self.coefficients[branch][tap], 16)
        if WEIGHT_A <= address < WEIGHT_A + 2 * CHANNELS:
            channel = (address - WEIGHT_A) // 2
            weights = self.weight_a if (address - WEIGHT_A) % 2 == 0 else self.weight_b
            return pack_sample(weights[channel])
        if OFFSET_STEP <= address < OFFSET_STEP + KEPT_BANDS:
            return self.offset_step[address - OFFSET_STEP]
        if CHIRP_STEP <= address < CHIRP_STEP + KEPT_BANDS:
            return self.chirp_step[address - CHIRP_STEP]
        if START_PHASE <= address < START_PHASE + KEPT_BANDS:
            return self.start_phase[address - START_PHASE]
        if PROFILE <= address < PROFILE + CHANNELS * BAND_SAMPLES:
            word = self.profile[address - PROFILE]
            return None if word is None else pack_sample(word)
        return 0

    def _coefficient_slot(self, address):
        offset = address - COEFFICIENT
        if 0 <= offset < 8 * self.taps:
            return offset // 8, offset % 8
        return None

    # Ports

    def strobe(self):
        if self.active and not self.complete:
            self.short_count = min(self.short_count + 1, COUNTER_MAX)
        self.chirp_count = (self.chirp_count + 1) & 0xFFFF

        self.active = self.rx_enable
        self.active_swap = self.iq_swap
        self.count = [0] * RECEIVERS
        self.first_pending = True
        self.complete = False

        for band in range(KEPT_BANDS):
            if self.restart:
                self.pending_phase[band] = self.start_phase[band]
            else:
                self.pending_phase[band] = (self.pending_phase[band] + self.chirp_step[band]) % PHASE_MODULUS
        self.restart = 0

    def sample(self, rx, i, q):
        if not 0 <= rx < RECEIVERS:
            raise ValueError("rx must be 0 to 3")
        if not (-2048 <= i < 2048 and -2048 <= q < 2048):
            raise ValueError("i and q must be 12-bit signed")
        count = self.count[rx]
        if not self.active >> rx & 1 or count >= CHIRP_SAMPLES:
            return

        sample = (q, i) if self.active_swap >> rx & 1 else (i, q)
        branch = 7 - count % 8
        clamp = Clamp()
        self.branches[rx][branch] = branch_output(
            self.history[rx], sample, count, self.coefficients, self.taps, clamp)
        self._flag(FRONT_END, rx, clamp)
        shift_history(self.history[rx], sample)
        self.count[rx] = count + 1

        if branch != 0:
            return
        first = self.first_pending
        self.first_pending = False
        last = all(self.count[r] == CHIRP_SAMPLES for r in range(RECEIVERS) if self.active >> r & 1)
        self.complete = last
        self._vector(rx, count // 8, self.branches[rx], first, last)

    def consume(self, words):
        """Take up to words offered words and return how many were taken."""
        taken = 0
        while taken < words and self.consumed < len(self.stream):
            step = min(words - taken, len(self.stream) - self.consumed)
            self.consumed += step
            taken += step
            if self.consumed == self.stream_end:
                self.bank_state[self.streaming] = FREE
                self.streaming = None
                self._start_stream()
        return taken

    def finish(self):
        """End of input. Complete chirps have already been handed to the streamer."""
        return self.stream

    # Datapath from the FFT on

    def _flag(self, stage, receiver, clamp):
        if clamp.hit:
            self.saturation |= 1 << (4 * stage + receiver)

    def _vector(self, receiver, m, branches, first, last):
        clamp = Clamp()
        bins = sign_correct(fft8(branches, clamp), m, clamp)
        self._flag(FRONT_END, receiver, clamp)
        if first:
            self.rotator_start = list(self.pending_phase)
            self._open_record()

        for band in range(KEPT_BANDS):
            channel = 4 * receiver + band
            clamp = Clamp()
            value = cancel(bins, band, self.weight_a[channel], self.weight_b[channel], clamp)
            self._flag(CANCELLER, receiver, clamp)
            clamp = Clamp()
            phase = rotator_phase(self.rotator_start[band], m, self.offset_step[band])
            value = rotate(value, *sine_cosine(rotator_index(phase)), clamp)
            self._flag(ROTATOR, receiver, clamp)
            if self.coupling_enable >> channel & 1:
                profile = self.profile[channel * BAND_SAMPLES + m]
                if profile is None:
                    raise ValueError(f"profile of channel {channel} sample {m} was never written")
                clamp = Clamp()
                value = couple(value, profile, True, clamp)
                self._flag(COUPLING, receiver, clamp)
            self._write_record(channel, m, value)

        if last and self.recording:
            self._close_full()

    def _open_record(self):
        # A chirp that the writer still holds at the next chirp's first vector never saw last, so it was short.
        if self.recording:
            self.bank_state[self.writer_bank] = FREE

        free = [bank for bank in (0, 1) if self.bank_state[bank] == FREE]
        if not free:
            self.overrun_count = min(self.overrun_count + 1, COUNTER_MAX)
            self.recording = False
            self.writer_bank = None
            return
        self.writer_bank = free[0]
        self.recording = True
        self.bank_state[self.writer_bank] = WRITING
        self.bank_enables[self.writer_bank] = self.active

    def _write_record(self, channel, m, value):
        if not self.recording:
            return
        macro, word, half = record_address(self.writer_bank, channel, m)
        self.memory[macro][word][half] = value

    def _close_full(self):
        self.bank_state[self.writer_bank] = FULL
        self.full_banks.append(self.writer_bank)
        self.recording = False
        self.writer_bank = None
        self._start_stream()

    # Streamer

    def _start_stream(self):
        if self.streaming is not None or not self.full_banks:
            return
        bank = self.full_banks.popleft()
        self.streaming = bank
        self.bank_state[bank] = STREAMING
        self.stream.extend(self.bank_words(bank))
        self.stream_end = len(self.stream)
        if self.unlimited_consumer:
            self.consume(self.stream_end - self.consumed)

    def bank_words(self, bank):
        words = []
        for channel in range(CHANNELS):
            if not self.bank_enables[bank] >> (channel // 4) & 1:
                continue
            for word in range(RECORD_WORDS):
                macro, address, _ = record_address(bank, channel, 2 * word)
                even, odd = self.memory[macro][address]
                if even is None or odd is None:
                    raise AssertionError(f"bank {bank} channel {channel} word {word} was never written")
                words.append((pack_word(even, odd), word == RECORD_WORDS - 1))
        return words

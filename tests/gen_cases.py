#!/usr/bin/env python3
"""Writes the testbench cases in tests/cases from the reference model."""

import argparse
import math
import os
import random
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import tethys_model as tm  # noqa: E402

SEED = 4177
HEADER = "// Made by tests/gen_cases.py from model/tethys_model.py; regenerate, do not edit"

POOL_LENGTH = 1021
RECEIVERS = 4

# Stimulus opcodes, shared with tethys_demux_tb.sv
OP_END = 0
OP_CYCLES = 1
OP_RESET = 2
OP_READY = 3
OP_RING = 4
OP_ACTION = 5
OP_JOIN = 6
OP_DRAIN = 7
OP_MARK = 8
OP_STREAM = 9

PATTERN_IDLE = 0
PATTERN_ROUND = 1
PATTERN_SPACED = 2
PATTERN_BURST = 3
PATTERN_STROBES = 4
PATTERN_LEAD = 5

RING_WRITE = 0
RING_READ = 1

MARK_WINDOW_START = 0
MARK_WINDOW_END = 1
MARK_SPAN_START = 2
MARK_SPAN_END = 3
MARK_WATCHDOG = 4
MARK_POOL_START = 5

# Actions coded in the testbench. The core-reset ones reset the model too.
ACTION_CORE_TRAFFIC = 1
ACTION_CORE_PROFILE = 2
ACTION_CORE_FIRST = 3
ACTION_TEST_MODE = 4
ACTION_RING_SWEEP = 11
ACTION_RING_VERIFY = 12
ACTION_RING_RESET_READ = 13
ACTION_STREAM_READ = 14
ACTION_WRITE_AT_STROBE = 15
ACTION_WRITE_BEFORE_STROBE = 16
ACTION_RING_RESET_END = 17
ACTION_RING_PROTOCOL = 20
CORE_RESET_ACTIONS = (ACTION_CORE_TRAFFIC, ACTION_CORE_PROFILE, ACTION_CORE_FIRST, ACTION_TEST_MODE)

STREAM_CHIRP_START = 0x2
STREAM_MARKER = 0x8
STREAM_END = 0xF

# A bank given less than this long after the model freed one may already be
# free in the model and not yet in the block, which runs up to about 60 cycles
# behind it.
MARGIN_AFTER_FREE = 128
MARGIN_BEFORE_FREE = 64

# Cycles into a round-robin chirp at which the reset sweep asserts rst_n. The
# first vector completes at the input in cycle 28, and the last of the four
# first vectors leaves the writer about 40 cycles after it completes in cycle 31.
RESET_SWEEP_FIRST = 26
RESET_SWEEP_LAST = 78

# STATUS without its bank states. A model with an unlimited consumer frees a
# bank at once, so the next chirp can take another bank than in the block.
STATUS_NO_BANKS = 0xFFFFFF0F

# Weights and the coupled channel of the saturation case
SATURATION_WEIGHTS = ((-32000, 9000), (-26000, -20000), (30000, -16000), (-20000, 27000))
SATURATION_CHANNEL = 6


def rtl_taps():
    text = open(os.path.join(ROOT, "rtl", "tethys_demux.v")).read()
    found = re.search(r"parameter\s+TAPS\s*=\s*(\d+)", text)
    if not found:
        sys.exit("gen_cases: no TAPS parameter in rtl/tethys_demux.v")
    return int(found.group(1))


# Stimulus values

def prototype(taps):
    """Hamming-windowed lowpass of 8*taps taps, cut off at fs/16."""
    length = 8 * taps
    centre = (length - 1) / 2
    cutoff = 1 / 16
    h = []
    for n in range(length):
        t = n - centre
        ideal = 2 * cutoff * (math.sin(2 * math.pi * cutoff * t) / (2 * math.pi * cutoff * t))
        window = 0.54 - 0.46 * math.cos(2 * math.pi * n / (length - 1))
        h.append(ideal * window)
    return h


def coefficients(taps):
    """g_p[l] = (-1)^l h[8l+p] in Q15, scaled so no branch sum of |g| passes 2^15."""
    h = prototype(taps)
    largest = max(sum(abs(h[8 * l + p]) for l in range(taps)) for p in range(8))
    scale = 32000 / largest
    table = {}
    for l in range(taps):
        for p in range(8):
            value = round((-1) ** l * h[8 * l + p] * scale)
            if value == 0:
                value = 1 if h[8 * l + p] >= 0 else -1
            table[(l, p)] = value
    for p in range(8):
        assert sum(abs(table[(l, p)]) for l in range(taps)) <= 1 << 15
    return table


def sample_pool(rng):
    """Per receiver: a tone in each transmitter band, guard-band leakage and noise."""
    pool = []
    for _ in range(RECEIVERS):
        tones = []
        for band in range(8):
            centre = (band + 0.5) / 8
            offset = rng.uniform(-0.035, 0.035)
            amplitude = rng.uniform(280, 380) if band % 2 else rng.uniform(30, 70)
            tones.append((centre + offset, amplitude, rng.uniform(0, 2 * math.pi)))
        samples = []
        for n in range(POOL_LENGTH):
            i = rng.gauss(0, 40)
            q = rng.gauss(0, 40)
            for frequency, amplitude, phase in tones:
                angle = 2 * math.pi * frequency * n + phase
                i += amplitude * math.cos(angle)
                q += amplitude * math.sin(angle)
            samples.append((max(-2048, min(2047, round(i))), max(-2048, min(2047, round(q)))))
        pool.append(samples)
    return pool


def full_scale_pool():
    """Per receiver: blocks of full-scale values of both signs on I and Q, and
    tones at band centres clipped to full scale. With taps of alternating sign
    the polyphase sums line up, so every stage saturates in both directions."""
    rng = random.Random(SEED + 1)
    top = 2047
    bottom = -2048

    def level(positive):
        return top if positive else bottom

    def tone(band, n, amplitude, phase):
        angle = 2 * math.pi * (2 * band + 1) / 16 * n + phase
        return (max(bottom, min(top, round(amplitude * math.cos(angle)))),
                max(bottom, min(top, round(amplitude * math.sin(angle)))))

    pool = []
    for receiver in range(RECEIVERS):
        samples = []
        for n in range(POOL_LENGTH):
            segment = (n // 128 + 2 * receiver) % 8
            block = (n // 8) % 2 == 0
            if segment == 0:
                samples.append((level(block), level(block)))
            elif segment == 1:
                samples.append((level(block), level(not block)))
            elif segment == 2:
                samples.append(tone(receiver, n, 2900, 0))
            elif segment == 3:
                samples.append(tone((receiver + 2) % 8, n, 2900, math.pi / 2))
            elif segment == 4:
                samples.append((level(rng.random() < 0.5), level(rng.random() < 0.5)))
            elif segment == 5:
                samples.append(tone((2 * receiver + 1) % 8, n, 4000, math.pi / 4))
            elif segment == 6:
                samples.append(tone((2 * receiver + 3) % 8, n, 2500, -math.pi / 3))
            else:
                samples.append(tone((receiver + 5) % 8, n, 1500, 1.0))
        pool.append(samples)
    return pool


def write_pool(path, pool):
    with open(path, "w") as handle:
        handle.write(HEADER + "\n")
        for receiver in range(RECEIVERS):
            for i, q in pool[receiver]:
                handle.write(f"{q & 0xFFF:03x}{i & 0xFFF:03x}\n")


class Settings:
    """One register configuration, shared by every case."""

    def __init__(self, rng, taps):
        self.taps = taps
        self.coefficients = coefficients(taps)
        self.weights = []
        for _ in range(2 * 16):
            parts = [rng.choice((-1, 1)) * rng.randrange(300, 2600) for _ in range(2)]
            self.weights.append(tm.pack_sample(tuple(parts)))
        self.offset_step = [rng.randrange(1 << 17, 1 << 20) for _ in range(4)]
        self.chirp_step = [rng.randrange(1 << 20, 1 << 24) for _ in range(4)]
        self.start_phase = [rng.randrange(1, 1 << 24) for _ in range(4)]
        self.profile = [tm.pack_sample((rng.randrange(-3000, 3000), rng.randrange(-3000, 3000)))
                        for _ in range(128)]

    def writes(self, enables):
        entries = [(tm.RX_ENABLE, enables)]
        for (l, p), value in sorted(self.coefficients.items()):
            entries.append((tm.COEFFICIENT + 8 * l + p, value & 0xFFFF))
        for index, value in enumerate(self.weights):
            entries.append((tm.WEIGHT_A + index, value))
        for band in range(4):
            entries.append((tm.OFFSET_STEP + band, self.offset_step[band]))
            entries.append((tm.CHIRP_STEP + band, self.chirp_step[band]))
            entries.append((tm.START_PHASE + band, self.start_phase[band]))
        return entries


def slot(pattern, mask, cycle):
    """Receiver of a cycle within a CYCLES op, or None."""
    if pattern == PATTERN_ROUND:
        order = [r for r in range(RECEIVERS) if mask >> r & 1]
        return order[cycle % len(order)]
    if pattern == PATTERN_SPACED:
        receiver = cycle % 4
        return receiver if mask >> receiver & 1 else None
    if pattern == PATTERN_BURST:
        # Four vectors in four cycles, then two more 8 and 16 cycles later:
        # the canceller stays busy for 24 cycles.
        position = cycle % 96
        half = position // 48
        step = position % 48
        if step < 32:
            return step % 4
        return 2 * half + (step - 32) // 8
    if pattern == PATTERN_LEAD:
        # Receiver 0's first vector in the first eight cycles, then round
        # robin from receiver 1 until receiver 0 has its 1024 samples, and
        # the others deliver their last 8 in the 24 cycles left of a full chirp.
        if cycle < 8:
            return 0
        if cycle < 4072:
            return (cycle - 7) % 4
        return 1 + (cycle - 4072) % 3
    return None


class Case:
    def __init__(self, name, settings, pool, limited=False):
        self.name = name
        self.settings = settings
        self.pool = pool
        self.limited = limited
        self.model = tm.Demux(taps=settings.taps, unlimited_consumer=not limited)
        self.ops = []
        self.ring = []
        self.markers = []
        self.index = [0] * RECEIVERS
        self.cycle = 0
        self.ready_period = 1
        self.ready_high = 1
        self.ready_phase = 0
        self.ready_start = 0
        self.events = []
        self.exempt = []
        self.own_pool = False
        self.chirp_starts = None
        self.block = None
        self.block_line = 0
        self.fold_from = None
        self.folded = []

    # Ring entries

    def _ring_entries(self, entries):
        first = len(self.ring)
        for kind, address, data, mask in entries:
            self.ring.append((kind, address, data, mask))
        return first, len(entries)

    def ring_writes(self, writes, wait=True, strict=False):
        if wait:
            self._check_quiet()
        entries = []
        for address, data in writes:
            self.model.write(address, data)
            entries.append((RING_WRITE, address, data, 0))
        first, count = self._ring_entries(entries)
        self.ops.append(OP_RING << 60 | int(strict) << 49 | int(wait) << 48 | first << 16 | count)

    def ring_reads(self, addresses, wait=True, strict=False):
        """Reads compared with the model's values now, so a read in the
        background must see a register that holds still meanwhile."""
        if wait:
            self._check_quiet()
        entries = []
        for address in addresses:
            value = self.model.read(address)
            assert value is not None, f"{self.name}: read of unwritten profile {address:#x}"
            entries.append((RING_READ, address, value, 0xFFFFFFFF))
        first, count = self._ring_entries(entries)
        self.ops.append(OP_RING << 60 | int(strict) << 49 | int(wait) << 48 | first << 16 | count)

    def ring_background(self, entries, status_mask=0xFFFFFFFF):
        """Writes and reads in order, in the background. As with ring_reads,
        each read sees the model after the writes before it."""
        listed = []
        for kind, address, *data in entries:
            if kind == RING_WRITE:
                self.model.write(address, data[0])
                listed.append((RING_WRITE, address, data[0], 0))
            else:
                mask = status_mask if address == tm.STATUS else 0xFFFFFFFF
                listed.append((RING_READ, address, self.model.read(address), mask))
        first, count = self._ring_entries(listed)
        self.ops.append(OP_RING << 60 | first << 16 | count)

    def ring_mixed(self, entries):
        """Writes and reads in order, all in the foreground."""
        self._check_quiet()
        listed = []
        for kind, address, data in entries:
            if kind == RING_WRITE:
                self.model.write(address, data)
                listed.append((RING_WRITE, address, data, 0))
            else:
                listed.append((RING_READ, address, self.model.read(address), 0xFFFFFFFF))
        first, count = self._ring_entries(listed)
        self.ops.append(OP_RING << 60 | 1 << 48 | first << 16 | count)

    def _check_quiet(self):
        # A foreground ring access takes an unknown number of cycles, which the
        # model can only follow while no word waits for the consumer.
        if self.limited:
            assert self.model.consumed == len(self.model.stream), \
                f"{self.name}: foreground ring access while words wait at cycle {self.cycle}"

    def counter_reads(self):
        self.ring_reads([tm.CHIRP_COUNT, tm.SHORT_COUNT, tm.OVERRUN_COUNT, tm.STATUS, tm.SATURATION])

    # Cycles

    def _ready(self):
        if self.ready_period == 0:
            return False
        return (self.cycle - self.ready_start + self.ready_phase) % self.ready_period < self.ready_high

    def _watch(self, call, *arguments):
        before = list(self.model.bank_state)
        deciding = self.model.first_pending
        words = len(self.model.stream)
        result = call(*arguments)
        if self.chirp_starts is not None and len(self.model.stream) > words:
            self.chirp_starts.add(words)
        if deciding and not self.model.first_pending:
            self.events.append((self.cycle, "take" if self.model.recording else "overrun"))
        for bank in (0, 1):
            if before[bank] == tm.STREAMING and self.model.bank_state[bank] == tm.FREE:
                self.events.append((self.cycle, "free"))
        return result

    def _tick(self, receiver, strobe):
        if receiver is not None:
            i, q = self.pool[receiver][self.index[receiver] % POOL_LENGTH]
            self.index[receiver] += 1
            self._watch(self.model.sample, receiver, i, q)
        if strobe:
            self._watch(self.model.strobe)
        if self.limited and self._ready():
            self._watch(self.model.consume, 1)
        self.cycle += 1

    def cycles(self, count, pattern=PATTERN_IDLE, mask=0, strobe_last=False):
        for cycle in range(count):
            strobe = strobe_last and cycle == count - 1 or pattern == PATTERN_STROBES and cycle % 2 == 1
            self._tick(slot(pattern, mask, cycle), strobe)
        self.ops.append(OP_CYCLES << 60 | pattern << 56 | mask << 52 | int(strobe_last) << 48 | count)

    def strobes(self, count):
        """count strobes, one every second cycle, with no samples."""
        self.cycles(2 * count, PATTERN_STROBES)

    def strobe(self):
        self.cycles(1, strobe_last=True)

    def idle(self, count):
        self.cycles(count)

    def chirp(self, count, mask, pattern=PATTERN_ROUND, strobe_last=False):
        self.cycles(count, pattern, mask, strobe_last)

    def ready(self, period, high=1, phase=0):
        """Ready high in the cycles with (cycle + phase) mod period < high,
        counted from the next cycle, or low for period 0."""
        assert 1 <= high <= min(period, 256) and 0 <= phase < 256 or period == 0
        self.ready_period = period
        self.ready_high = high
        self.ready_phase = phase
        self.ready_start = self.cycle
        self.ops.append(OP_READY << 60 | (high - 1) << 40 | phase << 32 | period)

    def drain(self):
        """Ready high until every word so far has been taken."""
        self.ready_period = 1
        self.ready_high = 1
        self.ready_phase = 0
        self.ready_start = self.cycle
        if self.limited:
            # The block frees the bank before the drain ends, so this free
            # races nothing.
            self.model.consume(len(self.model.stream))
        self.ops.append(OP_DRAIN << 60 | self._lines())

    def core_reset(self, cycles):
        """rst_n low for cycles clk cycles after one idle cycle, then three
        idle cycles."""
        self._tick(None, False)
        self.model.reset()
        self.markers.append(len(self.model.stream))
        self.ready_period = 1
        self.ready_start = self.cycle
        for _ in range(cycles + 3):
            self._tick(None, False)
        self.ops.append(OP_RESET << 60 | cycles)

    def action(self, number, background=False, reads=(), status_mask=0xFFFFFFFF):
        """reads are register reads that the action makes, compared with the
        model's values at this point."""
        if number in CORE_RESET_ACTIONS:
            self.model.reset()
            self.markers.append(len(self.model.stream))
            self.ready_period = 1
            self.ready_start = self.cycle
        first, _ = self._ring_entries([(RING_READ, address, self.model.read(address),
                                        status_mask if address == tm.STATUS else 0xFFFFFFFF)
                                       for address in reads])
        self.ops.append(OP_ACTION << 60 | int(background) << 48 | first << 16 | number)

    def strobe_write(self, address, data, before=False):
        """A strobe, and a register write that the register file takes in
        the strobe's own core cycle, or in the cycle before it. The action
        drives the strobe and a few idle cycles around it."""
        if before:
            self.model.write(address, data)
            self._tick(None, True)
        else:
            self._tick(None, True)
            self.model.write(address, data)
        first, _ = self._ring_entries([(RING_WRITE, address, data, 0)])
        number = ACTION_WRITE_BEFORE_STROBE if before else ACTION_WRITE_AT_STROBE
        self.ops.append(OP_ACTION << 60 | first << 16 | number)

    def restart_pool(self):
        """Every receiver's next sample is the first of its pool."""
        self.index = [0] * RECEIVERS
        self.mark(MARK_POOL_START)

    def repeat_stream(self):
        """Marks stretches of the stream that must be equal: the words from
        the first call to the second go into the case files, and from each
        later call on the testbench checks the words against them again.
        Call it where the stream is drained."""
        words = len(self.model.stream)
        assert not self.markers and not self.limited
        if self.block is None:
            self.block = [words, None]
            self.block_line = self._lines()
            return
        if self.block[1] is None:
            self.block[1] = words
        else:
            self._fold(words)
        self.fold_from = words
        self.ops.append(OP_STREAM << 60 | self.block_line)

    def end_repeats(self):
        if self.fold_from is not None:
            self._fold(len(self.model.stream))
        self.fold_from = None

    def _fold(self, words):
        start, end = self.block
        if self.model.stream[self.fold_from:words] != self.model.stream[start:end]:
            sys.exit(f"gen_cases: {self.name}: the stream from word {self.fold_from} does not repeat"
                     f" words {start} to {end}")
        self.folded.append((self.fold_from, words))

    def join(self):
        self.ops.append(OP_JOIN << 60)

    def mark(self, number):
        self.ops.append(OP_MARK << 60 | number)

    def exempt_next_take(self):
        """The next bank given may race a free, and the case expects no overrun."""
        self.exempt.append(len(self.events))

    # Output

    def _lines(self):
        if self.fold_from is not None:
            return self.block_line + len(self.model.stream) - self.fold_from
        return len(self.model.stream) + len(self.markers) - sum(end - start for start, end in self.folded)

    def check_margins(self):
        if not self.limited:
            return []
        notes = []
        frees = [cycle for cycle, kind in self.events if kind == "free"]
        exempt = set()
        for start in self.exempt:
            takes = [position for position in range(start, len(self.events)) if self.events[position][1] == "take"]
            if takes:
                exempt.add(takes[0])
        for position, (cycle, kind) in enumerate(self.events):
            if kind not in ("take", "overrun"):
                continue
            for free in frees:
                if free <= cycle and cycle - free < MARGIN_AFTER_FREE or \
                        free > cycle and free - cycle < MARGIN_BEFORE_FREE:
                    if position in exempt:
                        notes.append(f"{self.name}: bank given at {cycle}, {cycle - free} cycles after a free")
                        continue
                    sys.exit(f"gen_cases: {self.name}: bank decision at cycle {cycle} is {cycle - free}"
                             " cycles from a free, which the block may see differently")
        return notes

    def finish(self):
        self.model.finish()
        self.ops.append(OP_END << 60)
        lines = []
        markers = list(self.markers)
        words = self.model.stream
        kept = [True] * len(words)
        for start, end in self.folded:
            kept[start:end] = [False] * (end - start)
        for position in range(len(words) + 1):
            while markers and markers[0] == position:
                lines.append(f"{STREAM_MARKER:x}{0:016x}")
                markers.pop(0)
            if position < len(words) and kept[position]:
                data, last = words[position]
                first = self.chirp_starts is not None and position in self.chirp_starts
                lines.append(f"{int(last) | STREAM_CHIRP_START * first:x}{data:016x}")
        lines.append(f"{STREAM_END:x}{0:016x}")
        return lines

    def write(self, directory):
        stream = self.finish()
        os.makedirs(directory, exist_ok=True)
        with open(os.path.join(directory, "stim.hex"), "w") as handle:
            handle.write(HEADER + "\n")
            for op in self.ops:
                handle.write(f"{op:016x}\n")
        with open(os.path.join(directory, "ring.hex"), "w") as handle:
            handle.write(HEADER + "\n")
            for kind, address, data, mask in self.ring:
                handle.write(f"{kind:x}{address:04x}{data:08x}{mask:08x}\n")
            handle.write(f"f{0:020x}\n")
        with open(os.path.join(directory, "stream.hex"), "w") as handle:
            handle.write(HEADER + "\n")
            handle.write("\n".join(stream) + "\n")
        if self.own_pool:
            write_pool(os.path.join(directory, "samples.hex"), self.pool)
        return len(self.model.stream)


# Cases

def start(case, enables):
    case.ring_writes(case.settings.writes(enables))
    case.idle(32)


def workload(case):
    start(case, 0xF)
    case.strobe()
    case.mark(MARK_SPAN_START)
    for number in range(4):
        if number == 1:
            case.mark(MARK_WINDOW_START)
        case.chirp(4096, 0xF, strobe_last=number < 3)
        if number == 1:
            case.mark(MARK_WINDOW_END)
    case.mark(MARK_SPAN_END)
    case.drain()
    case.counter_reads()


def idle(case):
    start(case, 0xF)
    case.idle(64)
    case.mark(MARK_WINDOW_START)
    case.idle(4096)
    case.mark(MARK_WINDOW_END)
    case.counter_reads()
    stage_series(case)


def two_rx(case):
    start(case, 0x3)
    case.strobe()
    for number in range(2):
        if number == 1:
            case.mark(MARK_WINDOW_START)
        case.chirp(4096, 0x3, PATTERN_SPACED, strobe_last=number < 1)
        if number == 1:
            case.mark(MARK_WINDOW_END)
    case.drain()
    case.counter_reads()


def back_to_back(case):
    # Frame one is chirps A and B, frame two starts with C after a restart.
    # Each strobe comes one cycle after the chirp's last sample.
    start(case, 0xF)
    case.strobe()
    case.chirp(4096, 0xF)
    case.strobe()
    case.chirp(300, 0xF)
    case.ring_writes([(tm.CHIRP_CONTROL, 1)], wait=False)
    case.chirp(3796, 0xF)
    case.strobe()
    case.chirp(4096, 0xF)
    case.strobe()
    case.drain()
    case.ring_reads([tm.CHIRP_CONTROL])
    consumer_lag(case)
    case.counter_reads()


def consumer_lag(case):
    """Four chirps at full load per phase of a consumer that takes eight
    words in 32 cycles, at each of its 32 phases. The first chirp is round
    robin, and in the others the first vector completes in the eighth cycle,
    which gives the streamer the least time to free a bank."""
    start(case, 0xF)
    case.ring_writes([(tm.CHIRP_CONTROL, 1)])
    case.chirp_starts = set()

    # Every phase runs the same four chirps from the start phases and the
    # start of the pool, so the case files hold one phase's words, and the
    # testbench checks each phase against them.
    for phase in range(32):
        case.repeat_stream()
        case.mark(MARK_WATCHDOG)
        case.restart_pool()
        case.strobe()
        case.ready(32, 8, phase)
        for number in range(4):
            case.chirp(4096, 0xF, PATTERN_ROUND if number == 0 else PATTERN_LEAD, strobe_last=number < 3)
        case.idle(5000)
        case.ring_reads([tm.OVERRUN_COUNT, tm.STATUS])
        case.drain()
        case.ring_writes([(tm.OVERRUN_COUNT, 0), (tm.CHIRP_CONTROL, 1)])
    case.end_repeats()


def chirp_errors(case):
    start(case, 0x9)
    case.ready(0)
    case.strobe()

    # Complete, short, complete, with the first still unread when the third
    # starts. STATUS holds still while ready is low.
    case.chirp(2048, 0x9, strobe_last=True)
    case.chirp(300, 0x9)
    case.ring_reads([tm.STATUS], wait=False)
    case.chirp(700, 0x9, strobe_last=True)
    case.chirp(300, 0x9)
    case.ready(1)
    case.chirp(1748, 0x9, strobe_last=True)

    # A strobe with no samples, then two chirps with every receiver disabled
    case.drain()
    case.ring_writes([(tm.RX_ENABLE, 0)])
    case.strobe()
    case.chirp(600, 0x9, strobe_last=True)
    case.chirp(200, 0x9)
    case.ring_writes([(tm.RX_ENABLE, 0x9)], wait=False)
    case.chirp(400, 0x9, strobe_last=True)
    case.chirp(2048, 0x9, strobe_last=True)

    # 1100 samples per receiver
    case.chirp(2200, 0x9, strobe_last=True)

    # Short chirps whose tails are in flight when the next chirp starts
    case.chirp(1200, 0x9, strobe_last=True)
    case.chirp(2048, 0x9, strobe_last=True)
    case.chirp(1000, 0x9, strobe_last=True)
    case.chirp(2048, 0x9, strobe_last=True)

    # Overrun under long backpressure
    case.drain()
    case.ready(0)
    case.chirp(2048, 0x9, strobe_last=True)
    case.chirp(2048, 0x9, strobe_last=True)
    case.chirp(300, 0x9)
    case.ring_reads([tm.STATUS, tm.OVERRUN_COUNT], wait=False)
    case.chirp(1748, 0x9, strobe_last=True)
    case.chirp(300, 0x9)
    case.ready(2)
    case.chirp(2000, 0x9)
    case.drain()

    # At full rate each chirp takes the bank that is not streaming. STATUS is
    # read once the other bank has been sent and freed.
    case.ready(1)
    case.strobe()
    case.chirp(2048, 0x9, strobe_last=True)
    case.chirp(1000, 0x9)
    case.ring_reads([tm.STATUS], wait=False)
    case.chirp(1048, 0x9, strobe_last=True)
    case.chirp(1000, 0x9)
    case.ring_reads([tm.STATUS], wait=False)
    case.chirp(1048, 0x9)
    case.drain()

    case.counter_reads()
    case.ring_writes([(tm.CHIRP_COUNT, 0), (tm.SHORT_COUNT, 0), (tm.OVERRUN_COUNT, 0)])
    case.counter_reads()


def enables(case):
    start(case, 0x3)
    case.strobe()

    # 0x3 for chirp one, 0xF for two, 0x5 for three, 0xF for four
    # The I/Q swaps change with them: none, 0x6, 0xB and 0x4
    case.chirp(500, 0xF)
    case.ring_writes([(tm.RX_ENABLE, 0xF), (tm.IQ_SWAP, 0x6)], wait=False)
    case.chirp(3596, 0xF, strobe_last=True)
    case.ready(9)
    case.chirp(1000, 0xF)
    case.ring_writes([(tm.RX_ENABLE, 0x5), (tm.IQ_SWAP, 0xB)], wait=False)
    case.chirp(3096, 0xF, strobe_last=True)
    case.idle(200)
    case.ready(4)
    case.idle(600)
    case.chirp(600, 0x5)
    case.ring_writes([(tm.RX_ENABLE, 0xF), (tm.IQ_SWAP, 0x4)], wait=False)
    case.chirp(1448, 0x5, strobe_last=True)
    case.idle(2100)
    case.ready(1)
    case.chirp(4096, 0xF)
    case.drain()
    case.ring_reads([tm.RX_ENABLE, tm.IQ_SWAP])
    case.counter_reads()


def backpressure(case):
    start(case, 0xF)
    case.ready(0)
    case.strobe()

    # Ready low for a long stretch, then toggling every cycle
    case.chirp(4096, 0xF, strobe_last=True)
    case.chirp(1500, 0xF)
    case.ready(2)
    case.chirp(2596, 0xF, strobe_last=True)

    # Ready one cycle in four at full load: the consumer just keeps up, and a
    # bank comes free only about 30 cycles before the next chirp needs it.
    case.ready(4)
    for number in range(3):
        if number >= 1:
            case.exempt_next_take()
        case.chirp(4096, 0xF, strobe_last=number < 2)
    case.drain()
    case.counter_reads()


def reset_values(case):
    """Every register except the profiles, as a core reset leaves it."""
    addresses = list(range(tm.ID, tm.IQ_SWAP + 1))
    addresses += [tm.COEFFICIENT + 8 * l + p for l in range(case.settings.taps) for p in range(8)]
    addresses += [tm.WEIGHT_A + index for index in range(32)]
    addresses += list(range(tm.OFFSET_STEP, tm.START_PHASE + 4))
    case.ring_reads(addresses)


def ring(case):
    settings = case.settings
    taps = settings.taps
    reset_values(case)
    start(case, 0xF)

    # Every register class, written and read back
    checks = [(RING_READ, tm.ID, 0), (RING_WRITE, tm.ID, 0xFFFFFFFF), (RING_READ, tm.ID, 0)]
    checks += [(RING_READ, tm.CHIRP_CONTROL, 0), (RING_WRITE, tm.CHIRP_CONTROL, 0),
               (RING_READ, tm.CHIRP_CONTROL, 0), (RING_WRITE, tm.CHIRP_CONTROL, 0xFFFFFFFF),
               (RING_READ, tm.CHIRP_CONTROL, 0)]
    checks += [(RING_WRITE, tm.RX_ENABLE, 0xFFFFFFF5), (RING_READ, tm.RX_ENABLE, 0),
               (RING_WRITE, tm.RX_ENABLE, 0xA), (RING_READ, tm.RX_ENABLE, 0)]
    checks += [(RING_WRITE, tm.COUPLING_ENABLE, 0x1234A5C3), (RING_READ, tm.COUPLING_ENABLE, 0),
               (RING_WRITE, tm.COUPLING_ENABLE, 0), (RING_READ, tm.COUPLING_ENABLE, 0)]
    checks += [(RING_READ, tm.STATUS, 0), (RING_WRITE, tm.STATUS, 0xFFFFFFFF), (RING_READ, tm.STATUS, 0)]
    checks += [(RING_READ, tm.SATURATION, 0), (RING_WRITE, tm.SATURATION, 0xFFFFFFFF),
               (RING_READ, tm.SATURATION, 0)]
    checks += [(RING_WRITE, tm.IQ_SWAP, 0xFFFFFFF5), (RING_READ, tm.IQ_SWAP, 0),
               (RING_WRITE, tm.IQ_SWAP, 0xA), (RING_READ, tm.IQ_SWAP, 0), (RING_READ, tm.STATUS, 0)]
    for counter in (tm.CHIRP_COUNT, tm.SHORT_COUNT, tm.OVERRUN_COUNT):
        checks += [(RING_READ, counter, 0), (RING_WRITE, counter, 0xFFFFFFFF), (RING_READ, counter, 0)]
    checks += [(RING_READ, tm.COEFFICIENT + 8 * l + p, 0) for l in range(taps) for p in range(8)]
    checks += [(RING_WRITE, tm.COEFFICIENT + 8 * (taps - 1) + 7, 0xFFFF8001),
               (RING_READ, tm.COEFFICIENT + 8 * (taps - 1) + 7, 0)]
    checks += [(RING_READ, tm.WEIGHT_A + index, 0) for index in range(32)]
    checks += [(RING_READ, address, 0) for address in range(tm.OFFSET_STEP, tm.START_PHASE + 4)]
    checks += [(RING_WRITE, tm.OFFSET_STEP + 2, 0xFF800001), (RING_READ, tm.OFFSET_STEP + 2, 0)]
    profile = [(tm.PROFILE + 128 * 0 + 6, 0x7FFF8000), (tm.PROFILE + 128 * 0 + 7, 0x00010FFF),
               (tm.PROFILE + 128 * 9 + 126, 0xC0DE1234), (tm.PROFILE + 128 * 15 + 127, 0x5A5AA5A5)]
    checks += [(RING_WRITE, address, data) for address, data in profile]
    checks += [(RING_READ, address, 0) for address, _ in profile]

    # Unmapped addresses read 0 and take no write
    unmapped = [0x000A, 0x00FF, 0x0100 + 8 * taps, 0x01FF, 0x0220, 0x02FF, 0x030C, 0x0FFF,
                0x1800, 0x2000, 0x8001, 0xFFFF]
    checks += [(RING_WRITE, address, 0xFFFFFFFF) for address in unmapped]
    checks += [(RING_READ, address, 0) for address in unmapped]
    checks += [(RING_READ, tm.COEFFICIENT, 0), (RING_READ, tm.PROFILE + 6, 0), (RING_READ, tm.RX_ENABLE, 0)]
    case.ring_mixed(checks)

    # Frame handling that the ring entries cannot express
    case.action(ACTION_RING_PROTOCOL)

    # Profile of channel 5 written during bursty short chirps with every
    # channel's subtraction on. Each frame must be taken at 17 bytes.
    case.ring_writes(settings.writes(0xF) + [(tm.CHIRP_CONTROL, 1)])
    case.ring_writes([(tm.COUPLING_ENABLE, 0xFFFF)])
    for channel in range(16):
        for m in range(128):
            if case.model.profile[128 * channel + m] is None:
                # Only the model gets these, so that it can run the short
                # chirps, whose records never leave the block.
                case.model.write(tm.PROFILE + 128 * channel + m, 0)
    case.strobe()
    case.ring_writes([(tm.PROFILE + 128 * 5 + m, settings.profile[m]) for m in range(128)],
                     wait=False, strict=True)
    for _ in range(3):
        case.chirp(4000, 0xF, PATTERN_BURST, strobe_last=True)
    case.join()

    # The block subtracted unwritten profile words there, which may have set
    # flags that the model cannot know, so both start again from a clear.
    case.idle(200)
    case.ring_writes([(tm.SATURATION, 0xFFFF)])

    # Channel 5 subtracted, bit-exact
    case.ring_writes([(tm.COUPLING_ENABLE, 1 << 5), (tm.RX_ENABLE, 0x2)])
    case.strobe()
    case.chirp(1024, 0x2)
    case.drain()
    case.ring_reads([tm.PROFILE + 128 * 5 + m for m in (0, 1, 64, 127)])
    case.counter_reads()

    # I/Q swaps at the strobe, with the subtraction off again
    case.ring_writes([(tm.COUPLING_ENABLE, 0)])
    swaps(case)


def scratch_initial(channel, m):
    """Profile words that the testbench sequences start from."""
    return 0x5CA00000 + 256 * channel + m


def scratch_writes(words):
    return [(tm.PROFILE + 128 * channel + m, scratch_initial(channel, m)) for channel, m in words]


def core_reset(case):
    start(case, 0x3)
    words = [(15, m) for m in range(16)]
    for target in range(40, 80, 5):
        words += [(15, target), (15, target ^ 1), (15, target - 1), (15, target + 2), (14, target), (7, target)]
    case.ring_writes(scratch_writes(words) + [(tm.IQ_SWAP, 0x1)])
    case.strobe()
    case.chirp(2048, 0x3, strobe_last=True)
    case.ready(4)
    case.chirp(600, 0x3)
    case.action(ACTION_CORE_TRAFFIC)
    case.action(ACTION_CORE_PROFILE)
    case.action(ACTION_CORE_FIRST)

    # Configured again after the resets
    reset_values(case)
    start(case, 0x3)
    case.strobe()
    case.chirp(2048, 0x3)
    case.drain()
    case.counter_reads()
    reset_sweep(case)


def reset_sweep(case):
    """rst_n in each cycle from the first vector's completion at the input
    until the first vectors of all four receivers are written, with every
    receiver swapped, then a chirp that must stream bit-exact from the
    cleared core."""
    coefficients = [(tm.COEFFICIENT + p, case.settings.coefficients[(0, p)] & 0xFFFF) for p in range(8)]
    case.ring_writes([(tm.RX_ENABLE, 0xF), (tm.IQ_SWAP, 0xF)])
    for offset in range(RESET_SWEEP_FIRST, RESET_SWEEP_LAST + 1):
        case.strobe()
        case.chirp(offset, 0xF)
        case.core_reset(3)

        # IQ_SWAP and STATUS take turns in the first frame that the node must take
        reads = [tm.IQ_SWAP, tm.STATUS] if offset % 2 == 0 else [tm.STATUS, tm.IQ_SWAP]
        case.ring_reads(reads, strict=True)
        case.ring_writes([(tm.RX_ENABLE, 0x1)] + coefficients)
        case.strobe()
        case.chirp(1024, 0x1)
        case.ring_writes([(tm.RX_ENABLE, 0xF), (tm.IQ_SWAP, 0xF)])
        case.drain()
    case.counter_reads()


def test_mode(case):
    # The first chirp streams when both resets act in test mode
    start(case, 0xF)
    case.strobe()
    case.chirp(4096, 0xF)
    case.idle(200)
    case.action(ACTION_TEST_MODE)

    start(case, 0x3)
    case.strobe()
    case.chirp(2048, 0x3)
    case.drain()
    case.ring_reads([tm.RX_ENABLE, tm.COEFFICIENT + 5, tm.START_PHASE + 2])
    case.counter_reads()


def saturation(case):
    # CHIRP_COUNT sets bit 15 and wraps, SHORT_COUNT saturates. Each strobe
    # ends a chirp of an enabled receiver that had no samples.
    case.ring_writes([(tm.RX_ENABLE, 0x1)])
    for count in (32767, 2, 32766, 1, 2):
        case.strobes(count)
        case.counter_reads()
    case.ring_writes([(tm.CHIRP_COUNT, 0), (tm.SHORT_COUNT, 0)])
    case.counter_reads()

    # Full-scale samples through taps whose magnitudes add up to about 2.7
    # times full scale, large weights and a full-scale profile on one channel
    case.pool = full_scale_pool()
    case.own_pool = True
    taps = case.settings.taps
    writes = [(tm.RX_ENABLE, 0xF)]
    for l in range(taps):
        for p in range(8):
            writes.append((tm.COEFFICIENT + 8 * l + p, ((-1) ** l * (30000 - 1000 * l - 100 * p)) & 0xFFFF))
    for channel in range(16):
        a = SATURATION_WEIGHTS[channel % 4]
        b = SATURATION_WEIGHTS[(channel + 1) % 4]
        writes.append((tm.WEIGHT_A + 2 * channel, tm.pack_sample(a)))
        writes.append((tm.WEIGHT_B + 2 * channel, tm.pack_sample((b[1], -b[0]))))
    for band in range(4):
        writes.append((tm.OFFSET_STEP + band, case.settings.offset_step[band]))
        writes.append((tm.START_PHASE + band, case.settings.start_phase[band]))
    writes.append((tm.CHIRP_CONTROL, 1))
    case.ring_writes(writes)
    profile = [tm.pack_sample((32767 if m // 2 % 2 else -32768, -32768 if m // 3 % 2 else 32767)) for m in range(128)]
    case.ring_writes([(tm.PROFILE + 128 * SATURATION_CHANNEL + m, profile[m]) for m in range(128)])
    case.ring_writes([(tm.COUPLING_ENABLE, 1 << SATURATION_CHANNEL)])
    case.strobe()
    case.chirp(4096, 0xF)
    check_saturation(case)
    case.drain()
    case.counter_reads()

    # Writes of 0 bits leave every flag alone, and so do bits 31 to 16
    flags = case.model.read(tm.SATURATION)
    if flags != 0xFFFF & ~(0xF << 12) | 1 << 12 + SATURATION_CHANNEL // 4:
        sys.exit(f"gen_cases: {case.name}: flags {flags:04x} after the full-scale chirp")
    case.ring_mixed([(RING_WRITE, tm.SATURATION, 0), (RING_READ, tm.SATURATION, 0),
                     (RING_WRITE, tm.SATURATION, 0xFFFF0000), (RING_READ, tm.SATURATION, 0),
                     (RING_WRITE, tm.SATURATION, 0x5A3C), (RING_READ, tm.SATURATION, 0),
                     (RING_WRITE, tm.SATURATION, 0xFFFFFFFF), (RING_READ, tm.SATURATION, 0)])


def check_saturation(case):
    """Walks the model's stages over the chirp just run and fails unless
    every stage saturates both parts in both directions."""
    model = case.model
    taps = case.settings.taps
    seen = set()

    def note(stage, value, high):
        for part in (0, 1):
            if value[part] > high:
                seen.add((stage, part, 1))
            if value[part] < -high - 1:
                seen.add((stage, part, -1))

    for receiver in range(RECEIVERS):
        first = case.index[receiver] - tm.CHIRP_SAMPLES
        samples = [case.pool[receiver][(first + n) % POOL_LENGTH] for n in range(tm.CHIRP_SAMPLES)]
        history = [(0, 0)] * (8 * (taps - 1))
        branches = [None] * 8
        for n, sample in enumerate(samples):
            p = 7 - n % 8
            values = tm.history_taps(history, sample, n, taps)
            total = [sum(g * x[part] for g, x in zip(model.coefficients[p], values)) for part in (0, 1)]
            note("polyphase", [tm.rnd(part, 11) for part in total], 32767)
            product = tm.multiply(tm.rs(total, 11, 16), tm.PHASE_OFFSET[p])
            note("phase offset", [tm.rnd(part, 15) for part in product], 32767)
            branches[p] = tm.rs(product, 15, 16)
            tm.shift_history(history, sample)
            if p != 0:
                continue
            m = n // 8
            for k in range(8):
                total = [0, 0]
                for q in range(8):
                    product = tm.multiply(branches[q], tm.TWIDDLE[k * q % 8])
                    total = [total[0] + product[0], total[1] + product[1]]
                note("fft", [tm.rnd(part, 16) for part in total], 131071)
            bins = tm.sign_correct(tm.fft8(branches), m)
            for band in range(4):
                channel = 4 * receiver + band
                k = 2 * band + 1
                lower = tm.multiply(model.weight_a[channel], bins[k - 1])
                upper = tm.multiply(model.weight_b[channel], bins[(k + 1) % 8])
                error = [(bins[k][part] << 15) - lower[part] - upper[part] for part in (0, 1)]
                note("canceller", [tm.rnd(part, 15) for part in error], 131071)
                value = tm.rs(error, 15, 18)
                phase = tm.rotator_phase(model.rotator_start[band], m, model.offset_step[band])
                sine, cosine = tm.sine_cosine(tm.rotator_index(phase))
                rotated = (value[0] * cosine + value[1] * sine, value[1] * cosine - value[0] * sine)
                note("rotator", [tm.rnd(part, 17) for part in rotated], 32767)
                if channel == SATURATION_CHANNEL:
                    y = tm.rs(rotated, 17, 16)
                    profile = model.profile[128 * channel + m]
                    note("coupling", (y[0] - profile[0], y[1] - profile[1]), 32767)

    stages = ("polyphase", "phase offset", "fft", "canceller", "rotator", "coupling")
    missing = [f"{stage} {'IQ'[part]} {'+' if sign > 0 else '-'}" for stage in stages for part in (0, 1)
               for sign in (1, -1) if (stage, part, sign) not in seen]
    if missing:
        sys.exit(f"gen_cases: {case.name}: no saturation at " + ", ".join(missing))


# Saturation series: a pool of separate segments, one chirp per stage and
# receiver. Every vector of the pool is filtered on its own, because the
# base taps are (1, 0, 0), and the segments are apart by zero vectors.
SERIES_TONE = 1800
SERIES_TRIGGER = (2, 3)
SERIES_LOWER = range(6, 41)
SERIES_UPPER = range(42, 81)
SERIES_OWN = range(82, 121)
SERIES_BRANCH = (0, 4, 2, 6)
SERIES_FFT = 123
SERIES_SWAPPED_VECTORS = 120
SERIES_PROFILE = [m for m in SERIES_OWN] + [127]
FULL_SCALE = tm.pack_sample((-32768, -32768))
TURN_EIGHTH = 1 << 21
TURN_HALF = 1 << 23

# Receiver 0's samples of vectors 122 and 123 by branch. The sum of the two
# points branch p at -3*pi*p/8, so that after its phase offset every branch
# adds to the I part of bin 1. With the second taps set the products of
# that bin sum to 2**33 - 4078 in vector 123, which rounds to 2**17, while
# either vector alone gives about half. The Q parts of branches 6 and 7 in
# vector 123 trim the sum into the one step of 2**16 that rounds there.
SERIES_FFT_BEFORE = ((0, 0), (407, -983), (-695, -695), (-983, 407),
                     (0, 983), (983, 407), (695, -695), (-407, -983))
SERIES_FFT_SAMPLES = ((1966, 0), (407, -983), (-695, -695), (-983, 407),
                      (0, 983), (983, 407), (695, -701), (-407, -989))

# Blocks of one vector that clamp one part of one FFT bin, each on its own
# receiver's chirp: (receiver, pool vector, bin, part, sign, flipped branch).
# Every branch points along that part of the bin, and the flipped branch's
# sample is stored negated. The block is then in range on the base taps and
# on any other block's, and clamps once its own branch's first tap is
# negated too. Blocks of one receiver flip different branches.
SITE_BLOCKS = (
    (0, 126, 3, 0, 1, 4),
    (1, 124, 5, 0, -1, 4),
    (1, 126, 3, 1, 1, 3),
    (1, 122, 1, 1, -1, 0),
    (2, 124, 5, 1, 1, 4),
    (2, 126, 7, 0, -1, 3),
    (2, 122, 7, 1, -1, 2),
)

# Chirps of one receiver alone, each starting one vector later in the pool
# than the one before, so that a block that is run twice lands once in an
# even and once in an odd vector. None is the bin 0 chirp.
SITE_CHAINS = (
    (0, (0, 0)),
    (1, (1, 1, 2, 3)),
    (2, (4, 4, 5, 6, 6)),
    (3, (None,)),
)

# Receiver 3's vectors 123 and 125 by branch. Bin 0 Q clamps only when all
# eight branch outputs are -32768 on Q in an odd vector, and a single tap
# gets no closer than -32767 on branches 0 and 4. With a third tap of 2048
# each branch output gains vector 123's sample exactly, which brings every
# Q of vector 125 to -32768 after the phase offsets. Weight A of channel 12
# at -1/4 carries bin 0 into band 0's stream without clamping the canceller.
SITE_EVEN = 3
SITE_EVEN_VECTOR = 125
SITE_EVEN_TAP = 2048
SITE_EVEN_BEFORE = ((0, -1), (-12, -2), (-4, -4), (-2, -12), (-1, 0), (-2, 12), (-4, 4), (-12, 2))
SITE_EVEN_SAMPLES = ((0, -2048), (-783, -1892), (-1448, -1448), (-1892, -783),
                     (-2048, 0), (-1892, 783), (-1448, 1448), (-783, 1892))
SITE_EVEN_WEIGHT = tm.pack_sample((-8192, 0))


def series_tone(band, angle):
    """Band-centre tone whose band sample Y_band has the given angle."""
    def samples(phase):
        return [(round(SERIES_TONE * math.cos(math.pi * (2 * band + 1) * n / 8 + phase)),
                 round(SERIES_TONE * math.sin(math.pi * (2 * band + 1) * n / 8 + phase))) for n in range(64)]

    coefficients = [[32767, 0, 0] for _ in range(8)]
    bins = tm.filter_bank(samples(0), coefficients, 3)[4][band]
    return samples(angle - math.atan2(bins[1], bins[0]))


def site_samples(k, part, sign, flipped):
    """Samples by branch whose outputs at tap 32767 point along one part of
    bin k after their phase offsets, as long as neither the 12-bit sample
    nor the 16-bit branch output clamps, with the flipped branch negated."""
    def span(angle):
        return max(abs(math.cos(angle)), abs(math.sin(angle)))

    along = math.pi / 2 * part + (0 if sign > 0 else math.pi)
    samples = []
    for p in range(8):
        output = along - math.pi * k * p / 4
        angle = output - math.pi * p / 8
        radius = 2047 / max(span(angle), span(output))
        scale = -radius if p == flipped else radius
        samples.append((round(scale * math.cos(angle)), round(scale * math.sin(angle))))
    return samples


def series_pool():
    """Tones in bands 0, 2 and 1, one after the other, for the canceller,
    rotator and coupling chirps, and ahead of them two vectors with one
    full-scale sample in the receiver's own branch, which clamp only when
    that branch's second tap is set. After the tones receiver 0 has two
    vectors whose sum clamps bin 1 of the FFT, and every receiver has blocks
    that clamp one FFT bin each."""
    lower = series_tone(0, -math.pi / 4)
    upper = series_tone(2, 0)
    own = series_tone(1, math.pi / 4)
    pool = []
    for receiver in range(RECEIVERS):
        samples = [(0, 0)] * POOL_LENGTH
        for n in range(POOL_LENGTH):
            m, j = divmod(n, 8)
            if m in SERIES_TRIGGER and 7 - j == SERIES_BRANCH[receiver]:
                samples[n] = (0, -2048) if receiver == 1 else (2047, 0)
            elif m in SERIES_LOWER:
                samples[n] = lower[n % 64]
            elif m in SERIES_UPPER:
                samples[n] = upper[n % 64]
            elif m in SERIES_OWN:
                samples[n] = own[n % 64]
            elif receiver == 0 and m == SERIES_FFT - 1:
                samples[n] = SERIES_FFT_BEFORE[7 - j]
            elif receiver == 0 and m == SERIES_FFT:
                samples[n] = SERIES_FFT_SAMPLES[7 - j]
            elif receiver == SITE_EVEN and m == SITE_EVEN_VECTOR - 2:
                samples[n] = SITE_EVEN_BEFORE[7 - j]
            elif receiver == SITE_EVEN and m == SITE_EVEN_VECTOR:
                samples[n] = SITE_EVEN_SAMPLES[7 - j]
        pool.append(samples)
    for receiver, vector, k, part, sign, flipped in SITE_BLOCKS:
        for p, sample in enumerate(site_samples(k, part, sign, flipped)):
            pool[receiver][8 * vector + 7 - p] = sample
    return pool


def series_base(case):
    writes = [(tm.RX_ENABLE, 0xF), (tm.COUPLING_ENABLE, 0), (tm.CHIRP_CONTROL, 1)]
    for l in range(case.settings.taps):
        writes += [(tm.COEFFICIENT + 8 * l + p, 32767 if l == 0 else 0) for p in range(8)]
    writes += [(tm.WEIGHT_A + index, 0) for index in range(32)]
    writes += [(address, 0) for address in range(tm.OFFSET_STEP, tm.START_PHASE + 4)]
    return writes


def series_setting(stage, receiver):
    """Writes that make stage alone clamp on receiver, and the writes that
    undo them."""
    channel = 4 * receiver
    if stage == tm.FRONT_END:
        branch = SERIES_BRANCH[receiver]
        if receiver == 1:
            # Branch 4 sums to exactly -32768 on Q, and only its phase
            # offset, -(-32768), clamps.
            writes = [(tm.COEFFICIENT + branch, 16384), (tm.COEFFICIENT + 8 + branch, 16384)]
            undo = [(tm.COEFFICIENT + branch, 32767), (tm.COEFFICIENT + 8 + branch, 0)]
        else:
            writes = [(tm.COEFFICIENT + 8 + branch, 32767)]
            undo = [(tm.COEFFICIENT + 8 + branch, 0)]
    elif stage == tm.CANCELLER:
        writes = [(tm.WEIGHT_A + 2 * channel, FULL_SCALE)]
        undo = [(tm.WEIGHT_A + 2 * channel, 0)]
    elif stage == tm.ROTATOR:
        writes = [(tm.WEIGHT_B + 2 * channel, FULL_SCALE), (tm.START_PHASE, TURN_EIGHTH), (tm.CHIRP_CONTROL, 1)]
        undo = [(tm.WEIGHT_B + 2 * channel, 0), (tm.START_PHASE, 0), (tm.CHIRP_CONTROL, 1)]
    else:
        writes = [(tm.COUPLING_ENABLE, 1 << channel)]
        undo = [(tm.COUPLING_ENABLE, 0)]
    return writes, undo


def series_fft_setting(sign):
    """Taps (1, 1, 0) on branches 1 to 7 and (1, 0, 0) on branch 0, times
    sign, with only receiver 0 enabled. Branch 0 keeps one tap because the
    trigger vectors of receiver 0 would clamp its sum."""
    writes = [(tm.RX_ENABLE, 0x1)]
    writes += [(tm.COEFFICIENT + p, sign * 32767 & 0xFFFF) for p in range(8)]
    writes += [(tm.COEFFICIENT + 8 + p, sign * 32767 & 0xFFFF) for p in range(1, 8)]
    undo = [(tm.RX_ENABLE, 0xF)]
    undo += [(tm.COEFFICIENT + p, 32767) for p in range(8)]
    undo += [(tm.COEFFICIENT + 8 + p, 0) for p in range(1, 8)]
    return writes, undo


def front_end_clamps(case, receiver, start=0):
    """Walks a series chirp of receiver from pool sample start through the
    front end and lists each sat() that clamps as (m, step, index, part),
    where index is the branch of the polyphase sum and phase offset and the
    bin of the FFT rounding and sign correction."""
    model = case.model
    taps = case.settings.taps
    history = [(0, 0)] * (8 * (taps - 1))
    branches = [None] * 8
    clamps = []

    def checked(m, step, index, values, shift, width):
        result = []
        for part in (0, 1):
            clamp = tm.Clamp()
            result.append(tm.sat(tm.rnd(values[part], shift), width, clamp))
            if clamp.hit:
                clamps.append((m, step, index, part))
        return tuple(result)

    for n in range(tm.CHIRP_SAMPLES):
        sample = case.pool[receiver][(start + n) % POOL_LENGTH]
        m, p = n // 8, 7 - n % 8
        values = tm.history_taps(history, sample, n, taps)
        total = [sum(g * x[part] for g, x in zip(model.coefficients[p], values)) for part in (0, 1)]
        summed = checked(m, "polyphase", p, total, 11, 16)
        branches[p] = checked(m, "phase offset", p, tm.multiply(summed, tm.PHASE_OFFSET[p]), 15, 16)
        assert branches[p] == tm.branch_output(history, sample, n, model.coefficients, taps)
        tm.shift_history(history, sample)
        if p != 0:
            continue

        bins = []
        for k in range(8):
            total = [0, 0]
            for q in range(8):
                product = tm.multiply(branches[q], tm.TWIDDLE[k * q % 8])
                total = [total[0] + product[0], total[1] + product[1]]
            value = checked(m, "rounding", k, total, 16, 18)
            if m % 2:
                value = checked(m, "sign", k, (-value[0], -value[1]), 0, 18)
            bins.append(value)
        assert bins == tm.sign_correct(tm.fft8(branches), m)
    return clamps


def flag(stage, receiver):
    return 1 << 4 * stage + receiver


def series_align(case):
    """Samples past each receiver's 1024th, which are dropped, until the
    pool starts again, so that every chirp of the series sees the same
    samples."""
    model = case.model
    assert all(model.count[r] == tm.CHIRP_SAMPLES or not model.active >> r & 1 for r in range(RECEIVERS))
    missing = {(-index) % POOL_LENGTH for index in case.index}
    assert len(missing) == 1, f"{case.name}: receivers out of step in the pool"
    before = model.saturation
    case.chirp(RECEIVERS * missing.pop(), 0xF)
    assert model.saturation == before


def series_chirp(case, expected, split=None):
    """One chirp from the start of the pool and the samples dropped after
    it; the model's flags must then be exactly expected."""
    series_align(case)
    case.strobe()
    if split is None:
        case.chirp(4 * tm.CHIRP_SAMPLES, 0xF)
    else:
        for cycles, flags in split:
            case.chirp(cycles, 0xF)
            if case.model.saturation != flags:
                sys.exit(f"gen_cases: {case.name}: flags {case.model.saturation:04x} after {cycles} cycles,"
                         f" expected {flags:04x}")
    series_align(case)
    if case.model.saturation != expected:
        sys.exit(f"gen_cases: {case.name}: flags {case.model.saturation:04x}, expected {expected:04x}")


# Sign patterns of the first taps, and the odd-bin parts that each brings to
# exactly -2**16 in the odd vectors, where the FFT negates them with its plain
# sum: all negative turns the band 1 tone's bin 1 round, and the second
# pattern moves it to bins 3 and 7. At -2**16 the odd-bin clamp's half sum
# changes bit 16, and the bins stay in range, so no flag may be set.
SERIES_HALF = (((-1,) * 8, {(1, 0), (1, 1)}),
               ((-1, -1, 1, 1, -1, -1, 1, 1), {(3, 1), (7, 0)}))
SERIES_HALF_TAP = 26361


def series_swapped(case):
    """Receiver 1 swapped on its front-end setting. The trigger sample then
    lies on I, and the phase offset of branch 4 turns it onto Q without a
    clamp. The chirp ends short before vector 120, because the FFT blocks
    after it clamp their phase offsets when exchanged."""
    case.ring_writes([(tm.IQ_SWAP, 0x2)])
    series_align(case)
    case.strobe()
    case.chirp(RECEIVERS * 8 * SERIES_SWAPPED_VECTORS, 0xF)
    case.idle(64)
    if case.model.saturation != 0:
        sys.exit(f"gen_cases: {case.name}: flags {case.model.saturation:04x} with receiver 1 swapped")
    case.ring_reads([tm.SATURATION])

    # The rest of the pool is dropped, so the next chirp starts it again
    case.ring_writes([(tm.IQ_SWAP, 0), (tm.RX_ENABLE, 0)])
    case.strobe()
    case.chirp(RECEIVERS * (POOL_LENGTH - 8 * SERIES_SWAPPED_VECTORS), 0xF)
    case.ring_writes([(tm.RX_ENABLE, 0xF)])


def series_half(case):
    """Chirps whose negated odd bins reach exactly -2**16 in range; the flags
    stay at 0."""
    taps = case.settings.taps
    for pattern, targets in SERIES_HALF:
        case.ring_writes([(tm.COEFFICIENT + p, pattern[p] * SERIES_HALF_TAP & 0xFFFF) for p in range(8)])
        series_chirp(case, 0)
        hits = set()
        for receiver in range(RECEIVERS):
            if front_end_clamps(case, receiver):
                sys.exit(f"gen_cases: {case.name}: pattern {pattern} clamps the front end of receiver {receiver}")
            samples = [case.pool[receiver][n % POOL_LENGTH] for n in range(tm.CHIRP_SAMPLES)]
            for m, bins in enumerate(tm.filter_bank(samples, case.model.coefficients, taps)):
                hits |= {(k, part) for k in range(1, 8, 2) for part in (0, 1)
                         if m % 2 and bins[k][part] == -(1 << 16)}
        if not targets <= hits:
            sys.exit(f"gen_cases: {case.name}: pattern {pattern} reaches -2**16 only at {sorted(hits)}")
        case.ring_reads([tm.SATURATION])
    case.ring_writes([(tm.COEFFICIENT + p, 32767) for p in range(8)])


def stage_series(case):
    case.pool = series_pool()
    case.own_pool = True
    case.ring_writes(series_base(case))
    profile = [FULL_SCALE if m in SERIES_PROFILE else 0 for m in range(tm.BAND_SAMPLES)]
    case.ring_writes([(tm.PROFILE + 128 * 4 * receiver + m, profile[m])
                      for receiver in range(RECEIVERS) for m in range(tm.BAND_SAMPLES)])
    series_chirp(case, 0)
    case.ring_reads([tm.SATURATION])
    series_half(case)

    # Each stage of each receiver alone, read after the records are full,
    # then cleared by its own bit
    for stage in range(4):
        for receiver in range(RECEIVERS):
            writes, undo = series_setting(stage, receiver)
            case.ring_writes(writes)
            series_chirp(case, flag(stage, receiver))
            case.ring_reads([tm.SATURATION])
            case.ring_writes([(tm.SATURATION, flag(stage, receiver))])

            if (stage, receiver) == (tm.FRONT_END, 1):
                series_swapped(case)
            case.ring_writes(undo)

    # The front end of receiver 0 clamps in the FFT alone, on bin 1 I of the
    # odd vector 123. With positive taps the bin rounds to 2**17 and clamps
    # before it is negated, and with negative taps it rounds to -2**17 and
    # clamps when it is negated.
    for sign, step in ((1, "rounding"), (-1, "sign")):
        writes, undo = series_fft_setting(sign)
        case.ring_writes(writes)
        series_chirp(case, flag(tm.FRONT_END, 0))
        clamps = front_end_clamps(case, 0)
        if clamps != [(SERIES_FFT, step, 1, 0)]:
            sys.exit(f"gen_cases: {case.name}: front-end clamps {clamps}, expected only the {step} of bin 1 I")
        case.ring_reads([tm.SATURATION])
        case.ring_writes(undo + [(tm.SATURATION, flag(tm.FRONT_END, 0))])

    # Only the very last vector clamps, in coupling, and SATURATION is read
    # at the edge that ends the write of the clamped sample. The action
    # drives that vector itself, timed to its read. The half turn keeps the
    # band 1 tone's coupling differences negative.
    case.ring_writes([(tm.COUPLING_ENABLE, 1 << 12), (tm.START_PHASE, TURN_HALF), (tm.CHIRP_CONTROL, 1)])
    series_align(case)
    case.strobe()
    case.chirp(4 * tm.CHIRP_SAMPLES - 4, 0xF)
    assert case.model.saturation == 0
    for receiver in range(RECEIVERS):
        case._tick(receiver, False)
    assert case.model.saturation == flag(tm.COUPLING, 3)
    case.action(ACTION_STREAM_READ, reads=[tm.SATURATION])
    series_align(case)
    case.ring_writes([(tm.COUPLING_ENABLE, 0), (tm.START_PHASE, 0), (tm.CHIRP_CONTROL, 1),
                      (tm.SATURATION, 0xFFFF)])

    # ring_rst_n between the canceller clamps of receiver 2 and the coupling
    # clamps of receiver 3, with SATURATION read at the first frame after it
    lower_end = 32 * SERIES_LOWER[-1] + 32
    upper_start = 32 * SERIES_UPPER[0]
    own_start = 32 * SERIES_OWN[0]
    case.ring_writes([(tm.WEIGHT_A + 2 * 8, FULL_SCALE), (tm.COUPLING_ENABLE, 1 << 12)])
    series_align(case)
    case.strobe()
    case.chirp(upper_start + 128, 0xF)
    assert case.model.saturation == flag(tm.CANCELLER, 2) and upper_start + 128 - lower_end >= 128
    case.action(ACTION_RING_RESET_READ, background=True, reads=[tm.SATURATION])
    case.chirp(4 * tm.CHIRP_SAMPLES - upper_start - 128, 0xF)
    case.join()
    series_align(case)
    assert case.model.saturation == flag(tm.CANCELLER, 2) | flag(tm.COUPLING, 3)
    case.ring_reads([tm.SATURATION])
    case.ring_writes([(tm.WEIGHT_A + 2 * 8, 0), (tm.COUPLING_ENABLE, 0)])

    # A clear of every flag while the rotator of receiver 1 clamps on every
    # band 2 vector: the flags of the chirp before are gone, its own is set.
    writes, undo = series_setting(tm.ROTATOR, 1)
    case.ring_writes(writes)
    series_align(case)
    case.strobe()
    middle = (upper_start + own_start) // 2
    case.chirp(middle, 0xF)
    assert case.model.saturation == flag(tm.CANCELLER, 2) | flag(tm.COUPLING, 3) | flag(tm.ROTATOR, 1)
    case.ring_writes([(tm.SATURATION, 0xFFFFFFFF)], wait=False)
    assert own_start - middle >= 600
    case.chirp(4 * tm.CHIRP_SAMPLES - middle, 0xF)
    series_align(case)
    assert case.model.saturation == flag(tm.ROTATOR, 1)
    case.ring_reads([tm.SATURATION])

    # rst_n while the canceller of receiver 0 clamps, and SATURATION read
    # at the first frame that the node takes after it
    case.ring_writes(undo + series_setting(tm.CANCELLER, 0)[0])
    series_align(case)
    case.strobe()
    case.chirp((32 * SERIES_LOWER[0] + lower_end) // 2, 0xF)
    assert case.model.saturation == flag(tm.ROTATOR, 1) | flag(tm.CANCELLER, 0)
    case.core_reset(3)
    case.ring_reads([tm.SATURATION, tm.STATUS])
    case.ring_writes(series_base(case))
    series_chirp(case, 0)
    site_series(case)
    case.counter_reads()


def site_setting(block):
    """Writes that make a block of SITE_BLOCKS clamp, or the bin 0 vector
    with None, and the writes that undo them."""
    if block is None:
        weight = tm.WEIGHT_A + 2 * 4 * SITE_EVEN
        writes = [(tm.COEFFICIENT + 16 + p, SITE_EVEN_TAP) for p in range(8)] + [(weight, SITE_EVEN_WEIGHT)]
        undo = [(tm.COEFFICIENT + 16 + p, 0) for p in range(8)] + [(weight, 0)]
    else:
        flipped = SITE_BLOCKS[block][5]
        writes = [(tm.COEFFICIENT + flipped, -32767 & 0xFFFF)]
        undo = [(tm.COEFFICIENT + flipped, 32767)]
    return writes, undo


def site_target(block, offset):
    """(m, bin, part) of the one FFT site that may clamp in a chain's chirp."""
    if block is None:
        return SITE_EVEN_VECTOR - offset, 0, 1
    _, vector, k, part, _, _ = SITE_BLOCKS[block]
    return vector - offset, k, part


def site_chirp(case, receiver, offset, target):
    """A chirp of receiver alone from pool vector offset. The front end may
    clamp only at the target site, and no later stage may clamp at all."""
    model = case.model
    mask = 1 << receiver
    assert model.saturation == 0
    assert model.count[receiver] == tm.CHIRP_SAMPLES or not model.active >> receiver & 1

    # Samples past the receiver's 1024th are dropped, and so are these
    dropped = (8 * offset - case.index[receiver]) % POOL_LENGTH
    if dropped:
        case.chirp(dropped, mask)
    case.strobe()
    case.chirp(tm.CHIRP_SAMPLES, mask)

    # The block sets its flags up to about 60 cycles after the model
    case.idle(64)

    clamps = front_end_clamps(case, receiver, 8 * offset)
    if not clamps or any(step not in ("rounding", "sign") or (m, index, part) != target
                         for m, step, index, part in clamps):
        sys.exit(f"gen_cases: {case.name}: receiver {receiver} from vector {offset}: front-end clamps {clamps},"
                 f" expected only bin {target[1]} {'IQ'[target[2]]} of vector {target[0]}")
    if model.saturation != flag(tm.FRONT_END, receiver):
        sys.exit(f"gen_cases: {case.name}: receiver {receiver} from vector {offset}: flags {model.saturation:04x}")
    case.ring_reads([tm.SATURATION])
    case.ring_writes([(tm.SATURATION, flag(tm.FRONT_END, receiver))])


def site_series(case):
    """Every FFT rounding site that can clamp, alone, each in a chirp of one
    receiver, and the subtracting odd-bin sites in an even and an odd vector."""
    assert case.settings.taps >= 3
    undo = []
    for receiver, chain in SITE_CHAINS:
        for offset, block in enumerate(chain):
            if offset == 0 or block != chain[offset - 1]:
                writes, next_undo = site_setting(block)
                if offset == 0:
                    writes = [(tm.RX_ENABLE, 1 << receiver)] + writes
                case.ring_writes(undo + writes)
                undo = next_undo
            site_chirp(case, receiver, offset, site_target(block, offset))
    case.ring_writes(undo + [(tm.RX_ENABLE, 0xF)])


def ring_reset(case):
    start(case, 0x3)
    words = [(14, m) for m in list(range(13)) + [16] + list(range(40, 46))]
    case.ring_writes(scratch_writes(words) + [(tm.IQ_SWAP, 0x2)])
    case.strobe()
    case.action(ACTION_RING_SWEEP, background=True)
    case.chirp(2048, 0x3, strobe_last=True)
    case.chirp(2048, 0x3, strobe_last=True)
    case.chirp(2048, 0x3, strobe_last=True)
    case.join()

    # With swaps 0x2 in force and 0x1 written, ring_rst_n alone twice in the
    # fourth chirp, each followed by a read in the first frame that the node
    # must take. The fourth chirp stays swapped as 0x2, the fifth as 0x1.
    case.chirp(600, 0x3)
    case.ring_background([(RING_WRITE, tm.IQ_SWAP, 0x1)])
    case.chirp(300, 0x3)
    case.join()
    for address in (tm.IQ_SWAP, tm.STATUS):
        case.action(ACTION_RING_RESET_READ, background=True, reads=[address], status_mask=STATUS_NO_BANKS)
        case.chirp(400, 0x3)
        case.join()
    case.chirp(348, 0x3, strobe_last=True)
    case.chirp(2048, 0x3)
    case.drain()
    case.action(ACTION_RING_VERIFY)
    case.ring_reads([tm.RX_ENABLE, tm.COEFFICIENT + 3, tm.IQ_SWAP])

    # ring_rst_n falling around the end of a read or write frame, with the
    # datapath idle. The action writes and reads COEFFICIENT 0 and 1 and
    # PROFILE 0 and 1 itself.
    case.action(ACTION_RING_RESET_END)
    case.counter_reads()


def swaps(case):
    # CHIRP_COUNT cleared in the strobe's own core cycle reads 0, and one
    # cycle earlier 1. That confirms the timing of the writes below, which
    # the ports do not show.
    case.strobe_write(tm.CHIRP_COUNT, 0, before=True)
    case.ring_reads([tm.CHIRP_COUNT])
    case.strobe_write(tm.CHIRP_COUNT, 0)
    case.ring_reads([tm.CHIRP_COUNT])

    # Receivers 0 to 3 swapped alone, then all four. Each value is written in
    # mid-chirp and read back beside STATUS, which still shows the swaps of
    # the chirp in progress.
    start(case, 0xF)
    case.ring_writes([(tm.IQ_SWAP, 0x1)])
    case.strobe()
    for swaps in (0x2, 0x4, 0x8, 0xF):
        case.chirp(1600, 0xF)
        case.ring_background([(RING_WRITE, tm.IQ_SWAP, swaps), (RING_READ, tm.IQ_SWAP), (RING_READ, tm.STATUS)],
                             status_mask=STATUS_NO_BANKS)
        case.chirp(2496, 0xF, strobe_last=True)
    case.chirp(4096, 0xF)

    # Written in the cycle before the strobe's own, 0x5 applies to the chirp
    # that the strobe starts. Written in the strobe's own cycle, 0xA waits for
    # the next strobe, and so does RX_ENABLE.
    case.strobe_write(tm.IQ_SWAP, 0x5, before=True)
    case.chirp(4096, 0xF)
    case.strobe_write(tm.IQ_SWAP, 0xA)
    case.chirp(1600, 0xF)
    case.ring_background([(RING_READ, tm.IQ_SWAP), (RING_READ, tm.STATUS)], status_mask=STATUS_NO_BANKS)
    case.chirp(2496, 0xF)
    case.strobe_write(tm.RX_ENABLE, 0x6)
    case.chirp(1600, 0xF)
    case.ring_background([(RING_READ, tm.RX_ENABLE), (RING_READ, tm.STATUS)], status_mask=STATUS_NO_BANKS)
    case.chirp(2496, 0xF, strobe_last=True)
    case.chirp(4096, 0xF)
    case.drain()
    case.ring_reads([tm.IQ_SWAP, tm.RX_ENABLE])
    case.counter_reads()


CASES = [
    ("workload", workload, False),
    ("idle", idle, False),
    ("two_rx", two_rx, False),
    ("back_to_back", back_to_back, False),
    ("chirp_errors", chirp_errors, True),
    ("enables", enables, True),
    ("backpressure", backpressure, True),
    ("ring", ring, False),
    ("core_reset", core_reset, False),
    ("ring_reset", ring_reset, False),
    ("test_mode", test_mode, False),
    ("saturation", saturation, False),
]


# Runs whose settings keep every stage in range
QUIET_CASES = ("workload", "two_rx", "back_to_back", "chirp_errors", "enables", "backpressure", "ring_reset")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--quiet", action="store_true")
    arguments = parser.parse_args()

    taps = rtl_taps()
    rng = random.Random(SEED)
    settings = Settings(rng, taps)
    pool = sample_pool(rng)

    os.makedirs(arguments.out, exist_ok=True)
    write_pool(os.path.join(arguments.out, "samples.hex"), pool)

    for name, build, limited in CASES:
        case = Case(name, settings, pool, limited)
        build(case)
        notes = case.check_margins()
        if name in QUIET_CASES and case.model.saturation:
            sys.exit(f"gen_cases: {name}: saturation flags {case.model.saturation:04x}")
        words = case.write(os.path.join(arguments.out, name))
        if not arguments.quiet:
            counters = case.model.counters
            print(f"{name:13s} {case.cycle:6d} cycles {words:5d} words  chirp {counters['chirp']}"
                  f" short {counters['short']} overrun {counters['overrun']}")
            for note in notes:
                print("  note:", note)


if __name__ == "__main__":
    main()

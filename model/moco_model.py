import math
import re
from fractions import Fraction
from pathlib import Path

MASK16 = (1 << 16) - 1
MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1

HEADER_BEATS = 9
KERNEL_WORDS = 512
PING_LEN_MIN = 64
PING_LEN_MAX = 2048
ONE_SPACING = 1 << 16                  # Q16.16

# REGISTERS
ADDR_ID = 0x000
ADDR_CTRL = 0x004
ADDR_STATUS = 0x008
ADDR_ERROR = 0x00C
ADDR_PING_LEN = 0x010
ADDR_GRID_START = 0x014
ADDR_GRID_STEP = 0x018
ADDR_GRID_COUNT = 0x01C
ADDR_PING_COUNT = 0x020
ADDR_LINE_COUNT = 0x024
ADDR_KERNEL = 0x800

ID_VALUE = 0x4D4F4331

CTRL_ENABLE = 1 << 0
CTRL_END_TRACK = 1 << 1

STATUS_RUNNING = 1 << 0
STATUS_DONE = 1 << 1
STATUS_ENDING = 1 << 2

SAMPLE_EARLY = 1 << 0
SAMPLE_LATE = 1 << 1
HEADER_SHORT = 1 << 2
HEADER_LONG = 1 << 3
PING_LOST = 1 << 4
DELAY_CLAMP = 1 << 5
ERROR_ALL = 0x3F


def package_taps(path=None):
    if path is None:
        path = Path(__file__).resolve().parent.parent / "rtl" / "moco_pkg.sv"
    text = Path(path).read_text()
    match = re.search(r"parameter\s+int\s+TAPS\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"no TAPS parameter in {path}")
    taps = int(match.group(1))
    if taps not in (6, 8, 10, 12):
        raise ValueError(f"TAPS = {taps} is not 6, 8, 10 or 12")
    return taps


# NUMBER HELPERS

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


def sat16(value):
    return clamp(value, -32768, 32767)


def pack_sample(i, q):
    return ((q & MASK16) << 16) | (i & MASK16)


def unpack_sample(word):
    return to_signed(word, 16), to_signed(word >> 16, 16)


def to_fixed(value, fraction_bits, bits=64):
    scaled = Fraction(value) * (1 << fraction_bits)
    return math.floor(scaled + Fraction(1, 2)) & ((1 << bits) - 1)


def cubic_terms(coefficients, fraction_bits):
    # Start value and forward differences of c0 + c1 n + c2 n^2 + c3 n^3,
    # each rounded to the header format.
    c0, c1, c2, c3 = (Fraction(c) for c in coefficients)
    exact = [c0, c1 + c2 + c3, 2 * c2 + 6 * c3, 6 * c3]
    return [to_fixed(term, fraction_bits) for term in exact]


# PING HEADER

class Header:
    def __init__(self, position, delay, phase, position_high=0):
        self.position = position & MASK32
        self.delay = [term & MASK64 for term in delay]
        self.phase = [term & MASK64 for term in phase]
        self.position_high = position_high & MASK32

    def beats(self):
        first = (self.position_high << 32) | self.position
        return [first] + self.delay + self.phase

    @classmethod
    def from_beats(cls, beats):
        return cls(beats[0], beats[1:5], beats[5:9], beats[0] >> 32)


# DELAY AND PHASE GENERATORS

def forward_difference(terms, count):
    value, first, second, third = terms
    values = []
    for _ in range(count):
        values.append(value)
        value = (value + first) & MASK64
        first = (first + second) & MASK64
        second = (second + third) & MASK64
    return values


def farrow_delay(delay):
    return to_signed(to_signed(delay, 64) >> 24, 32)


def delay_integer(delay):
    return to_signed(delay, 64) >> 44


def delay_mu(delay):
    return (delay >> 36) & 0xFF


def phase_angle(phase):
    return (phase >> 38) & 0x3FF


# FARROW RESAMPLER

def window_delays(integers):
    window = []
    clamped = False
    current = None
    for integer in integers:
        if current is None:
            target = integer
        else:
            step = clamp(integer - current, -1, 1)
            clamped |= step != integer - current
            target = current + step
        current = clamp(target, -8, 7)
        clamped |= current != target
        window.append(current)
    return window, clamped


def farrow(before, at, after, next_after, mu):
    a3 = -before + 3 * at - 3 * after + next_after
    a2 = 2 * before - 5 * at + 4 * after - next_after
    a1 = after - before
    a0 = 2 * at
    t2 = a3 * mu + (a2 << 8)
    t1 = t2 * mu + (a1 << 16)
    t0 = t1 * mu + (a0 << 24)
    return sat16((t0 + (1 << 24)) >> 25)


# ROTATOR

SINE_TABLE = [math.floor(32767 * math.sin(2 * math.pi * (j + 0.5) / 1024) + 0.5)
              for j in range(256)]


def sinv(angle):
    quadrant = (angle >> 8) & 3
    j = angle & 0xFF
    if quadrant == 0:
        return SINE_TABLE[j]
    if quadrant == 1:
        return SINE_TABLE[255 - j]
    if quadrant == 2:
        return -SINE_TABLE[j]
    return -SINE_TABLE[255 - j]


def cosv(angle):
    return sinv((angle + 256) & 0x3FF)


def rotate(i, q, angle):
    cosine = cosv(angle)
    sine = sinv(angle)
    rotated_i = sat16((i * cosine + q * sine + (1 << 14)) >> 15)
    rotated_q = sat16((q * cosine - i * sine + (1 << 14)) >> 15)
    return rotated_i, rotated_q


# PING PROCESSING

def process_ping(samples, header, ping_len):
    delays = forward_difference(header.delay, ping_len)
    phases = forward_difference(header.phase, ping_len)
    window, clamped = window_delays([delay_integer(value) for value in delays])
    delivered = len(samples)

    stored = []
    for n in range(ping_len):
        base = n + window[n]
        mu = delay_mu(delays[n])
        points = [samples[m] if 0 <= m < delivered else (0, 0)
                  for m in (base - 1, base, base + 1, base + 2)]
        i = farrow(*(point[0] for point in points), mu)
        q = farrow(*(point[1] for point in points), mu)
        stored.append(rotate(i, q, phase_angle(phases[n])))
    return stored, clamped


# FRAMING

class Ping:
    def __init__(self, start, samples, lost, short_run=False):
        self.start = start                 # stream index of its first sample
        self.samples = samples
        self.lost = lost                   # whole pings lost in the late run before it
        self.short_run = short_run         # the late run before it was shorter than N


def frame_samples(beats, ping_len):
    pings = []
    errors = 0
    current = []
    start = 0
    lost = 0
    short_run = False
    dropping = False
    dropped = 0
    for index, (last, data) in enumerate(beats):
        if dropping:
            dropped += 1
            if dropped % ping_len == 0:
                lost += 1
                errors |= PING_LOST
            dropping = not last
            short_run = last and dropped < ping_len
            continue

        if not current:
            start = index
        current.append(unpack_sample(data))
        if len(current) == ping_len:
            pings.append(Ping(start, current, lost, short_run))
            current = []
            lost = 0
            short_run = False
            if not last:
                errors |= SAMPLE_LATE
                dropping = True
                dropped = 0
        elif last:
            pings.append(Ping(start, current, lost, short_run))
            current = []
            lost = 0
            short_run = False
            errors |= SAMPLE_EARLY
    return pings, errors


def header_events(beats):
    # Each event is (first beat, last beat, kind, header): an entry, holding None for a
    # malformed header, a lost header for every nine beats dropped after a long one, or a
    # partial one for a shorter rest before its tlast.
    events = []
    errors = 0
    current = []
    first = 0
    discarding = False
    dropped = 0
    for index, (last, data) in enumerate(beats):
        if discarding:
            dropped += 1
            if dropped == HEADER_BEATS:
                events.append((index - HEADER_BEATS + 1, index, "lost", None))
                dropped = 0
            if last:
                if dropped:
                    events.append((index - dropped + 1, index, "partial", None))
                discarding = False
            continue

        if not current:
            first = index
        current.append(data)
        if last and len(current) < HEADER_BEATS:
            errors |= HEADER_SHORT
            events.append((first, index, "entry", None))
            current = []
        elif len(current) == HEADER_BEATS:
            if last:
                events.append((first, index, "entry", Header.from_beats(current)))
            else:
                errors |= HEADER_LONG
                events.append((first, index, "entry", None))
                discarding = True
                dropped = 0
            current = []
    return events, errors


class Entry:
    def __init__(self, header):
        self.header = header
        self.skip = 0                      # lost headers after it, each of which drops a ping
        self.partial = False
        self.waiting = True


class Stall(Exception):
    pass


class HeaderQueue:
    def __init__(self, header_beats):
        self.events, self.errors = header_events(header_beats)
        self.entries = []
        self.newest = None
        self.taken = 0
        self.lost = 0                      # lost pings pending
        self.skip = 0                      # lost headers pending after the last popped entry
        self.skip_partial = False

    def take(self, sent):
        # Headers enter while an entry is free, and a lost ping discards the oldest of two
        while True:
            while self.lost and len(self.entries) == 2:
                discarded = self.entries.pop(0)
                discarded.waiting = False
                self.skip += discarded.skip
                self.skip_partial |= discarded.partial
                self.lost -= 1
            if self.taken == len(self.events) or self.events[self.taken][1] >= sent:
                return
            _, _, kind, header = self.events[self.taken]
            if kind == "entry":
                if len(self.entries) == 2:
                    return
                self.newest = Entry(header)
                self.entries.append(self.newest)
            elif kind == "lost" and self.newest.waiting:
                self.newest.skip += 1
            elif kind == "lost":
                self.skip += 1
            elif self.newest.waiting:
                self.newest.partial = True
            else:
                self.skip_partial = True
            self.taken += 1

    def third_offered(self, sent):
        # Two headers wait and the source has sent beats of a further one, which then wait for
        # an entry. Beats dropped after a long header do not count, as they are taken at once.
        return (len(self.entries) == 2 and self.taken < len(self.events)
                and self.events[self.taken][2] == "entry" and self.events[self.taken][0] < sent)


def pair_pings(pings, header_beats, headers_sent=None, waits=False):
    # headers_sent(index) gives the header beats that the source has sent before it offers the
    # sample at that stream index. By default the header stream runs as far ahead as it can.
    # With waits, the source holds each ping until those beats have been taken.
    queue = HeaderQueue(header_beats)
    written = []
    for ping in pings:
        queue.lost = ping.lost

        # A late run shorter than N is judged at its tlast, which is the sample before this ping
        if ping.short_run:
            sent = len(header_beats) if headers_sent is None else headers_sent(ping.start - 1)
            queue.take(sent)
            if not queue.third_offered(sent):
                queue.lost += 1

        sent = len(header_beats) if headers_sent is None else headers_sent(ping.start)
        queue.take(sent)
        if waits and queue.third_offered(sent):
            raise Stall(f"the ping at sample {ping.start} waits for a header that finds no "
                        "free entry")

        # First sample
        # The ping is judged as it is offered, once every header beat sent by then has been
        # taken, so it is never offered before the second of two waiting headers is complete.
        entries = queue.entries
        if queue.skip:
            drop = not entries or queue.third_offered(sent)
        else:
            drop = queue.skip_partial and not entries
        if drop:
            if queue.skip:
                queue.skip -= 1
            else:
                queue.skip_partial = False
            continue
        if not entries:
            if headers_sent is None:
                break
            raise Stall(f"the ping at sample {ping.start} waits for a header that its source "
                        "sends only after it")
        entry = entries.pop(0)
        entry.waiting = False
        queue.skip = entry.skip
        queue.skip_partial = entry.partial
        if entry.header is not None:
            written.append((entry.header, ping.samples))
    return written, queue.errors


# REGRID

def kernel_index(distance, taps):
    return (abs(distance) * ((1 << 18) // taps)) >> 24


def tap_valid(distance, taps):
    return abs(distance) < taps * 32768


def normalize(raw):
    total = sum(raw)
    if total <= 0:
        return [0] * len(raw)
    reciprocal = (1 << 32) // total
    return [clamp((value * reciprocal + (1 << 17)) >> 18, -32768, 32767) for value in raw]


def grid_point(config, line):
    return (config.grid_start + line * config.grid_step) & MASK32


def line_center(positions, point, taps, ended):
    # Last ping at or before the grid point, or None while the line is not scheduled.
    last = len(positions) - 1
    first_after = None
    for ping, position in enumerate(positions):
        if to_signed(position - point, 32) > 0:
            first_after = ping
            break
    if first_after is None:
        if not ended:
            return None
        first_after = last + 1
    center = first_after - 1
    if not ended and center + taps // 2 > last:
        return None
    return center


def line_weights(positions, point, center, taps, kernel):
    window = []
    raw = []
    for tap in range(taps):
        ping = center - taps // 2 + 1 + tap
        window.append(ping)
        value = 0
        if 0 <= ping < len(positions):
            distance = to_signed(positions[ping] - point, 32)
            if tap_valid(distance, taps):
                value = to_signed(kernel[kernel_index(distance, taps)], 16)
        raw.append(value)
    return window, raw, normalize(raw)


def line_output(stored, window, weights, ping_len):
    beats = []
    for n in range(ping_len):
        sum_i = 0
        sum_q = 0
        for ping, weight in zip(window, weights):
            if weight:
                i, q = stored[ping][n]
                sum_i += weight * i
                sum_q += weight * q
        data = pack_sample(sat16((sum_i + (1 << 13)) >> 14), sat16((sum_q + (1 << 13)) >> 14))
        flags = (2 if n == 0 else 0) | (1 if n == ping_len - 1 else 0)
        beats.append((flags, data))
    return beats


# TRACK

class Config:
    def __init__(self, ping_len=2048, grid_start=0, grid_step=ONE_SPACING,
                 grid_count=0, kernel=None):
        if not PING_LEN_MIN <= ping_len <= PING_LEN_MAX or ping_len % 8:
            raise ValueError(f"PING_LEN {ping_len} out of range")
        self.ping_len = ping_len
        self.grid_start = grid_start & MASK32
        self.grid_step = grid_step & MASK32
        self.grid_count = grid_count & MASK16
        self.kernel = [word & MASK16 for word in (kernel or [0] * KERNEL_WORDS)]
        if len(self.kernel) != KERNEL_WORDS:
            raise ValueError("kernel needs 512 words")


class Line:
    def __init__(self, index, point, center, window, raw, weights):
        self.index = index
        self.point = point
        self.center = center
        self.window = window
        self.raw = raw
        self.weights = weights


class Result:
    def __init__(self):
        self.outputs = []
        self.lines = []
        self.pings = []
        self.error = 0
        self.ping_count = 0
        self.line_count = 0
        self.status = 0
        self.clamped_pings = []


def run_track(config, header_beats, sample_beats, taps, end_track=True, headers_sent=None,
              waits=False):
    result = Result()

    # Framing and pairing
    pings, sample_errors = frame_samples(sample_beats, config.ping_len)
    written, header_errors = pair_pings(pings, header_beats, headers_sent, waits)
    result.error = sample_errors | header_errors

    # Front end
    positions = []
    stored = []
    for ping, (header, samples) in enumerate(written):
        values, clamped = process_ping(samples, header, config.ping_len)
        if clamped:
            result.error |= DELAY_CLAMP
            result.clamped_pings.append(ping)
        positions.append(header.position)
        stored.append(values)
        result.pings.append((header, samples, values))
    result.ping_count = len(written) & MASK16

    # Lines leave in order, so the first unscheduled line stops the rest
    for index in range(config.grid_count):
        point = grid_point(config, index)
        center = line_center(positions, point, taps, end_track)
        if center is None:
            break
        window, raw, weights = line_weights(positions, point, center, taps, config.kernel)
        result.lines.append(Line(index, point, center, window, raw, weights))
        result.outputs.extend(line_output(stored, window, weights, config.ping_len))
    result.line_count = len(result.lines) & MASK16

    # Status after the last line
    done = len(result.lines) == config.grid_count
    result.status = STATUS_DONE if done else STATUS_RUNNING | (STATUS_ENDING if end_track else 0)
    return result

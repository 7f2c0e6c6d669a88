import cmath
import math
import random
import sys
from fractions import Fraction

import moco_model as model

FAILURES = []


def check(name, condition, detail=""):
    if not condition:
        FAILURES.append(f"{name}: {detail}")
    return condition


def catmull_rom(before, at, after, next_after, mu):
    return (before * (-mu ** 3 + 2 * mu ** 2 - mu)
            + at * (3 * mu ** 3 - 5 * mu ** 2 + 2)
            + after * (-3 * mu ** 3 + 4 * mu ** 2 + mu)
            + next_after * (mu ** 3 - mu ** 2)) / 2


def clip16(value):
    return min(32767.0, max(-32768.0, value))


# FARROW

def check_farrow(rng):
    windows = [[rng.randint(-32768, 32767) for _ in range(4)] for _ in range(300)]
    windows += [[-32768, 32767, 32767, -32768], [32767, -32768, -32768, 32767], [0, 0, 0, 0]]
    worst = 0.0
    for window in windows:
        for mu in range(256):
            exact = clip16(catmull_rom(*window, mu / 256))
            error = abs(model.farrow(*window, mu) - exact)
            worst = max(worst, error)
            if not check("farrow", error <= 0.5 + 1e-9, f"{window} mu {mu}: error {error}"):
                return
    check("farrow saturation", model.farrow(-32767, 32767, 32767, -32767, 128) == 32767)
    check("farrow saturation", model.farrow(32767, -32768, -32768, 32767, 128) == -32768)
    print(f"farrow against Catmull-Rom: worst error {worst:.3f} LSB")


# ROTATOR

def check_rotator(rng):
    for angle in range(1024):
        theta = 2 * math.pi * (angle + 0.5) / 1024
        check("sine table", model.sinv(angle) == round(32767 * math.sin(theta)), f"angle {angle}")
        check("cosine table", model.cosv(angle) == round(32767 * math.cos(theta)), f"angle {angle}")
    ties = [j for j, _ in enumerate(model.SINE_TABLE)
            if abs((32767 * math.sin(2 * math.pi * (j + 0.5) / 1024)) % 1 - 0.5) < 1e-6]
    check("sine table rounding", not ties, f"entries near a tie: {ties}")

    worst = 0.0
    samples = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(200)]
    samples += [(-32768, -32768), (32767, 32767), (32767, -32768)]
    for i, q in samples:
        for angle in range(0, 1024, 3):
            exact = complex(i, q) * cmath.exp(-2j * math.pi * (angle + 0.5) / 1024)
            rotated = model.rotate(i, q, angle)
            bound = 0.5 + 1.5 * (abs(i) + abs(q)) / 32768 + 1e-9
            for got, want in zip(rotated, (exact.real, exact.imag)):
                error = abs(got - clip16(want))
                worst = max(worst, error)
                if not check("rotator", error <= bound, f"({i}, {q}) angle {angle}: {got} {want}"):
                    return
    print(f"rotator against complex rotation: worst error {worst:.3f} LSB")


# NORMALIZATION AND KERNEL INDEX

def check_kernel_index():
    for taps in (6, 8, 10, 12):
        highest = 0
        wrong = []
        for distance in range(taps * 32768):
            index = model.kernel_index(distance, taps)
            highest = max(highest, index)
            if not 0 <= distance / (64 * taps) - index < 1.01:
                wrong.append(distance)
        check("kernel index", not wrong, f"TAPS {taps}: {len(wrong)} distances off, first {wrong[:1]}")
        check("kernel index", highest <= 511, f"TAPS {taps} reaches {highest}")
        check("kernel index", highest >= 509, f"TAPS {taps} uses only {highest + 1} words")
        check("tap range", model.tap_valid(taps * 32768 - 1, taps)
              and not model.tap_valid(taps * 32768, taps)
              and not model.tap_valid(-taps * 32768, taps), f"TAPS {taps}")
    check("kernel index at TAPS 8", all(model.kernel_index(d, 8) == d >> 9
                                        for d in range(0, 8 * 32768, 7)))
    print("kernel index below 512 for every valid distance at TAPS 6, 8, 10, 12")


def check_unit_sum(rng):
    checked = 0
    for _ in range(3000):
        taps = rng.choice((6, 8, 10, 12))
        raw = [rng.randint(-8000, 32767) for _ in range(taps)]
        for tap in rng.sample(range(taps), rng.randint(0, taps - 1)):
            raw[tap] = 0
        total = sum(raw)
        weights = model.normalize(raw)
        if total <= 0:
            check("zero-sum rule", weights == [0] * taps, f"{raw}")
            continue
        exact = [Fraction(value * 16384, total) for value in raw]
        if any(not -2 <= value < 2 for value in (w / 16384 for w in exact)):
            check("weight clamp", all(-32768 <= w <= 32767 for w in weights), f"{raw}")
            continue
        checked += 1
        check("unit sum", abs(sum(weights) - 16384) <= taps / 2 + 1, f"{raw} -> {weights}")
        check("weights", all(abs(w - e) <= 1 for w, e in zip(weights, exact)), f"{raw}")
    check("weight clamp", model.normalize([30000, -29000]) == [32767, -32768])
    check("weight on a ping", model.normalize([0, 32767, 0]) == [0, 16384, 0])
    print(f"unit sum of weights within TAPS/2 + 1 LSB on {checked} random windows")


def check_line_window():
    # Grid point on ping p0 at TAPS 8: p0 + 4 lies 4.0 spacings away and must not wrap the index
    taps = 8
    positions = [ping * model.ONE_SPACING for ping in range(12)]
    kernel = [32767 - 60 * index for index in range(model.KERNEL_WORDS)]
    point = 5 * model.ONE_SPACING
    center = model.line_center(positions, point, taps, ended=False)
    check("line window", center == 5, f"center {center}")
    window, raw, _ = model.line_weights(positions, point, center, taps, kernel)
    check("line window", window == list(range(2, 10)), f"{window}")
    check("tap at TAPS/2", raw[-1] == 0 and raw[3] == 32767, f"{raw}")
    check("line schedule", model.line_center(positions, 8 * model.ONE_SPACING, taps, False) is None)
    check("end of track", model.line_center(positions, 20 * model.ONE_SPACING, taps, True) == 11)

    # Grid point before the first ping
    window, raw, _ = model.line_weights(positions, -2 * model.ONE_SPACING, -1, taps, kernel)
    check("track start", raw[:4] == [0] * 4 and all(raw[4:6]) and raw[6:] == [0, 0], f"{raw}")
    print("line window, scheduling and track ends on a small track")


# DELAY AND PHASE PRECISION

def exact_cubic(coefficients, n, span):
    u = Fraction(n, span)
    return sum(Fraction(c) * u ** power for power, c in enumerate(coefficients))


def generator_error(coefficients, ping_len, fraction_bits, wrap_turns=False):
    span = ping_len - 1
    scaled = [Fraction(c) / span ** power for power, c in enumerate(coefficients)]
    terms = model.cubic_terms(scaled, fraction_bits)
    values = model.forward_difference(terms, ping_len)
    worst = Fraction(0)
    for n, value in enumerate(values):
        if wrap_turns:
            got = Fraction(value, 1 << fraction_bits)
            error = (got - exact_cubic(coefficients, n, span)) % 1
            error = min(error, 1 - error)
        else:
            got = Fraction(model.to_signed(value, 64), 1 << fraction_bits)
            error = abs(got - exact_cubic(coefficients, n, span))
        worst = max(worst, error)

    # Closed form of the forward differences
    n = ping_len - 1
    closed = (terms[0] + n * terms[1] + math.comb(n, 2) * terms[2]
              + math.comb(n, 3) * terms[3]) & model.MASK64
    check("forward difference", closed == values[-1])
    return worst, values


def check_precision():
    delay = [Fraction(-5, 4), Fraction(1, 4), 2, Fraction(1, 2)]
    phase = [Fraction(3, 10), 10, 20, 40]
    error, values = generator_error(delay, 2048, 44)
    check("delay precision", error < Fraction(1, 512), f"{float(error)} bin")
    farrow_error = max(abs(Fraction(model.farrow_delay(value), 1 << 20)
                           - exact_cubic(delay, n, 2047))
                       for n, value in enumerate(values))
    check("Farrow delay precision", farrow_error < Fraction(1, 512), f"{float(farrow_error)} bin")
    phase_error, _ = generator_error(phase, 2048, 48, wrap_turns=True)
    check("phase precision", phase_error < Fraction(1, 2048), f"{float(phase_error)} turn")

    # Sixteen fraction bits must fail the same bound
    coarse, _ = generator_error(delay, 2048, 16)
    check("delay bound bites", coarse > Fraction(1, 512), f"{float(coarse)} bin")
    print(f"delay error {float(farrow_error):.2e} bin, phase error {float(phase_error):.2e} turn"
          f" over 2048 bins (Q16.16 terms would give {float(coarse):.2f} bin)")


# SATURATION

def check_saturation():
    for i, q, angle in ((-32768, -32768, 127), (-32768, -32768, 128), (32767, -32768, 384)):
        wide = (i * model.cosv(angle) + q * model.sinv(angle) + (1 << 14)) >> 15
        rotated, _ = model.rotate(i, q, angle)
        check("rotator saturation", wide < -32768 and rotated == -32768, f"angle {angle}")
    check("output saturation", model.sat16((8 * 32767 * 32767 + (1 << 13)) >> 14) == 32767)
    print("rotator, Farrow and output saturate instead of wrapping")


# PING PROCESSING

def check_integer_delay(rng):
    ping_len = 64
    samples = [(rng.randint(-20000, 20000), rng.randint(-20000, 20000)) for _ in range(ping_len)]
    angle = 300
    for shift in range(-3, 4):
        header = model.Header(0, [shift << 44, 0, 0, 0], [angle << 38, 0, 0, 0])
        stored, clamped = model.process_ping(samples, header, ping_len)
        expected = [model.rotate(*samples[n + shift], angle) if 0 <= n + shift < ping_len
                    else model.rotate(0, 0, angle) for n in range(ping_len)]
        check("integer delay", stored == expected and not clamped, f"shift {shift}")

    # A jump of two bins takes two bins to follow and sets the clamp bit
    header = model.Header(0, [0, 0, 2 << 44, 0], [0, 0, 0, 0])
    delays = model.forward_difference(header.delay, 8)
    window, clamped = model.window_delays([model.delay_integer(v) for v in delays])
    check("window clamp", clamped and window[:5] == [0, 0, 1, 2, 3], f"{window}")
    window, clamped = model.window_delays([-9, -8])
    check("window clamp", clamped and window == [-8, -8], f"{window}")
    window, clamped = model.window_delays([7, 7, 7])
    check("window", not clamped and window == [7, 7, 7], f"{window}")

    # A delay of 4099.5 bins clamps to 7 instead of wrapping to 3
    delay = (4099 << 44) + (1 << 43)
    check("delay beyond Q12.20", model.delay_integer(delay) == 4099
          and model.delay_mu(delay) == 128 and model.farrow_delay(delay) >> 20 == 3)
    window, clamped = model.window_delays([model.delay_integer(delay)] * 2)
    check("delay beyond Q12.20", clamped and window == [7, 7], f"{window}")
    print("integer delays shift the ping exactly, and the window clamps as specified")


# FRAMING

def check_framing(rng):
    ping_len = 64

    def ping(marker, count=ping_len, last_at=None):
        last_at = count - 1 if last_at is None else last_at
        return [(n == last_at, model.pack_sample(marker, n)) for n in range(count)]

    def header(marker, beats=9, last=True):
        words = [marker * model.ONE_SPACING] + [0] * 8 + [rng.getrandbits(64) for _ in range(beats)]
        return [(n == beats - 1 and last, words[n]) for n in range(beats)]

    # Input pings 0 to 11: 1 early, 2 without tlast loses 3, 4 runs 5 samples long,
    # 5 has a short header, 6 a long one, and 8 misses its tlast, which loses 9. Header 11 is
    # the last, so no third header is offered when ping 9 starts, and ping 9 takes header 10.
    samples = (ping(0) + ping(1, 40) + ping(2, last_at=-1) + ping(3) + ping(4, 69, 68)
               + ping(5) + ping(6) + ping(7) + ping(8) + ping(9) + ping(10) + ping(11))
    headers = (header(0) + header(1) + header(2) + header(3) + header(4) + header(5, 4)
               + header(6, 12) + header(7) + header(8, last=False) + header(9)
               + header(10) + header(11))

    pings, sample_errors = model.frame_samples(samples, ping_len)
    written, header_errors = model.pair_pings(pings, headers)
    pairs = [(h.position // model.ONE_SPACING, s[0][0], len(s)) for h, s in written]
    expected = [(0, 0, 64), (1, 1, 40), (2, 2, 64), (4, 4, 64), (7, 7, 64), (10, 9, 64),
                (11, 10, 64)]
    check("pairing", pairs == expected, f"{pairs}")
    errors = sample_errors | header_errors
    check("framing errors", errors == 0x1F, f"{errors:#x}")

    # Five extra samples lose no ping
    pings, errors = model.frame_samples(ping(0, last_at=-1) + ping(1, 5), ping_len)
    check("late tlast", errors == model.SAMPLE_LATE and pings[0].lost == 0, f"{errors:#x}")

    # A source that sends header k, waits until it is taken, then ping k, and waits again
    def handshake(header_frames, ping_frames):
        ends = [len(header_frames[0])]
        starts = [0]
        for frame in header_frames[1:]:
            ends.append(ends[-1] + len(frame))
        for frame in ping_frames[:-1]:
            starts.append(starts[-1] + len(frame))
        pings, _ = model.frame_samples(sum(ping_frames, []), ping_len)
        sent = lambda start: ends[sum(first <= start for first in starts) - 1]
        written, _ = model.pair_pings(pings, sum(header_frames, []), sent, waits=True)
        return [(h.position // model.ONE_SPACING, s[0][0]) for h, s in written]

    # Header 1 runs to 27 beats and ping 3 to twice its length, and each following ping keeps
    # its own header
    pairs = handshake([header(k, 27 if k == 1 else 9) for k in range(6)],
                      [ping(k, 2 * ping_len if k == 3 else ping_len) for k in range(6)])
    check("handshake pairing", pairs == [(0, 0), (2, 2), (3, 3), (4, 4), (5, 5)], f"{pairs}")

    # Header 1 misses its tlast, so header 2 is dropped with it and ping 2 goes without one
    pairs = handshake([header(k, last=k != 1) for k in range(5)], [ping(k) for k in range(5)])
    check("handshake lost header", pairs == [(0, 0), (3, 3), (4, 4)], f"{pairs}")

    # Ping 1 misses its tlast and ping 2 is 16 samples long, so the short run counts as ping 2
    # lost and discards header 2. Header 5 is 18 beats long and its lost header is forgotten
    # when ping 6 finds header 6 alone.
    try:
        pairs = handshake([header(k, 18 if k == 5 else 9) for k in range(10)],
                          [ping(1, last_at=-1) if k == 1 else ping(k, 16 if k == 2 else ping_len)
                           for k in range(10)])
    except model.Stall as stall:
        pairs = f"stall: {stall}"
    check("handshake short run", pairs == [(0, 0), (1, 1), (3, 3), (4, 4)]
          + [(k, k) for k in range(6, 10)], f"{pairs}")

    # Five beats without tlast look like a header still arriving, which this source never ends
    try:
        handshake([header(0), header(1, 5, last=False), header(2)], [ping(k) for k in range(3)])
        check("handshake stall", False, "no stall")
    except model.Stall:
        pass
    print("framing pairs headers and pings as specified on a twelve-ping example and a handshake source")


# TRACK

def check_track(rng):
    taps = 8
    ping_len = 64
    kernel = [0] * model.KERNEL_WORDS
    kernel[0] = 32767
    config = model.Config(ping_len=ping_len, grid_start=0, grid_step=model.ONE_SPACING,
                          grid_count=10, kernel=kernel)
    headers = []
    samples = []
    for ping in range(10):
        words = model.Header(ping * model.ONE_SPACING, [0, rng.getrandbits(20), 0, 0],
                             [rng.getrandbits(64), rng.getrandbits(50), 0, 0]).beats()
        headers += [(n == 8, word) for n, word in enumerate(words)]
        samples += [(n == ping_len - 1, rng.getrandbits(32)) for n in range(ping_len)]

    result = model.run_track(config, headers, samples, taps)
    stored = [model.pack_sample(*value) for _, _, values in result.pings for value in values]
    check("line on a ping", [data for _, data in result.outputs] == stored)
    flags = [flag for flag, _ in result.outputs]
    check("tuser and tlast", flags == ([2] + [0] * (ping_len - 2) + [1]) * 10)
    check("track counters", (result.ping_count, result.line_count, result.status, result.error)
          == (10, 10, model.STATUS_DONE, 0))

    result = model.run_track(config, headers, samples, taps, end_track=False)
    check("lines held without end of track", result.line_count == 6, f"{result.line_count}")
    check("status while running", result.status == model.STATUS_RUNNING)
    print("a ten-ping track with a unit kernel returns its stored pings")


def main():
    rng = random.Random(11)
    check("package", model.package_taps() in (6, 8, 10, 12))
    check_farrow(rng)
    check_rotator(rng)
    check_kernel_index()
    check_unit_sum(rng)
    check_line_window()
    check_precision()
    check_saturation()
    check_integer_delay(rng)
    check_framing(rng)
    check_track(rng)
    for failure in FAILURES:
        print("FAIL", failure)
    print("selfcheck", "FAIL" if FAILURES else "PASS")
    return 1 if FAILURES else 0


if __name__ == "__main__":
    sys.exit(main())

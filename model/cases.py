import argparse
import copy
import pathlib
import sys
import time

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import ddc_model as model  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
SAMPLE_RATE = 76.8e6
LANE_LATENCY = 64  # cycles, upper bound from a hop's last sample to its words
LOOP_FAST = 0x20444  # kpt 0, kit 2, others at reset
LOOP_PULL = 0x10FF4  # kpt 0, kit 1, kpf and kif 15, kc at reset
LOOP_STILL = 0xDAFF4  # kpf and kif 15, others at reset
LOCK_TAIL = 1024  # quiet samples after a case, enough for the testbench's CSTATUS reads
PILOT_OFFSETS = (12e3, -18e3, 25e3, -7e3, 20e3, -28e3)


def carrier_register(carrier, offset):
    return 0x10 * (carrier + 1) + offset


# STIMULUS

def composite(length, start, seed, pilots=PILOT_OFFSETS, modulated=True, peak=4096):
    """Pilot per carrier bin plus a weaker band-limited component, peak at half scale."""
    rng = np.random.default_rng(seed)
    span = length - start
    t = np.arange(span) / SAMPLE_RATE
    frequencies = np.fft.fftfreq(span, 1 / SAMPLE_RATE)
    total = np.zeros(span)
    for carrier, offset in enumerate(pilots):
        if offset is None:
            continue
        centre = (carrier + 1) * 4.8e6
        total += np.cos(2 * np.pi * (centre + offset) * t + rng.uniform(0, 2 * np.pi))

        if not modulated:
            continue

        # Modulated part 12 dB below the pilot, within 1 MHz of the bin centre
        spectrum = np.fft.fft(rng.normal(size=span) + 1j * rng.normal(size=span))
        spectrum[np.abs(frequencies) > 1.0e6] = 0
        baseband = np.fft.ifft(spectrum)
        baseband *= 0.25 / np.sqrt(np.mean(np.abs(baseband) ** 2))
        total += np.real(baseband * np.exp(2j * np.pi * centre * t)) * np.sqrt(2)
    samples = np.zeros(length, dtype=np.int64)
    samples[start:] = np.round(total * (peak / np.max(np.abs(total))))
    return np.clip(samples, -8192, 8191)


def strobe_train(length, period, first):
    strobe = np.zeros(length, dtype=bool)
    if period:
        strobe[first::period] = True
    return strobe


def drifting_strobes(length, first, start_period, end_period, strobes):
    """Period moving linearly from start_period to end_period over the first strobes, then held."""
    strobe = np.zeros(length, dtype=bool)
    time = float(first)
    count = 0
    while round(time) < length:
        strobe[int(round(time))] = True
        time += start_period + (end_period - start_period) * min(count, strobes) / strobes
        count += 1
    return strobe


class Case:
    def __init__(self, name, length, quiet, samples, valid=None, strobe_period=0, first_strobe=0,
                 writes=(), mask=0x3F, strobe=None):
        self.name = name
        self.length = length
        self.quiet = quiet
        self.samples = samples
        self.valid = np.ones(length, dtype=bool) if valid is None else valid
        self.strobe_period = strobe_period
        self.first_strobe = first_strobe
        self.strobe = strobe_train(length, strobe_period, first_strobe) if strobe is None else strobe
        self.writes = list(writes)
        self.mask = mask
        assert len(samples) == length
        assert np.all(samples[:quiet] == 0) and np.all(self.valid[:quiet]) and not np.any(self.strobe[:quiet])

    def run(self, write_time, K, tail=0):
        timed = [(write_time, address, data) for address, data in self.writes]
        samples = np.concatenate([self.samples, np.zeros(tail, dtype=np.int64)])
        valid = np.concatenate([self.valid, np.ones(tail, dtype=bool)])
        strobe = np.concatenate([self.strobe, np.zeros(tail, dtype=bool)])
        return model.simulate(samples, valid, strobe, timed, K=K)

    def expected(self, result):
        last_hop = (self.length - LANE_LATENCY - 8) // 8
        return [word for word, hop in zip(result.words, result.word_hops)
                if hop <= last_hop and self.mask >> word[0] & 1]


# CASES

def workload(K):
    length, quiet = 40000, 2000
    targets = (0x0000, 0x2000, 0x4000, 0x6000, 0x8000, 0xA000)
    writes = [(carrier_register(c, 0x4), target) for c, target in enumerate(targets)]
    return Case("workload", length, quiet, composite(length, quiet, seed=11),
                strobe_period=7680, first_strobe=quiet + 1235, writes=writes)


def freq_lock(K):
    length, quiet = 16000, 2000
    samples = composite(length, quiet, seed=12, modulated=False)
    writes = [(carrier_register(1, 0x0), 2)]
    return Case("freq_lock", length, quiet, samples, writes=writes)


def strobe_770(K):
    length, quiet = 30000, 2000
    writes = []
    for c in range(6):
        writes.append((carrier_register(c, 0x3), LOOP_FAST))
    for c in (0, 5):
        writes.append((carrier_register(c, 0x0), 3))
        writes.append((carrier_register(c, 0x4), 0x4000))

    # Carrier 3 settles with mu = 0xBFFE on every fourth output. The square of that
    # mu has only 4 in its low half, so m3 shows any error in the low bits.
    writes.append((carrier_register(3, 0x4), 0x199B))
    return Case("strobe_770", length, quiet, composite(length, quiet, seed=13),
                strobe_period=770, first_strobe=quiet + 333, writes=writes)


def strobe_800(K):
    length, quiet = 22000, 2000
    writes = []
    for c in range(6):
        writes.append((carrier_register(c, 0x3), LOOP_FAST))
        writes.append((carrier_register(c, 0x4), 0xA000))
    return Case("strobe_800", length, quiet, composite(length, quiet, seed=14),
                strobe_period=800, first_strobe=quiet + 400, writes=writes)


# The integrator G is pulled to its lower bound and held there. The strobe period
# drifts from 100 to 105.1 cycles, beyond the 105 cycles (ten outputs of 1.3125
# hops) that G = -2^26 allows, and kpt 0 holds the last 0.1 cycle. Each carrier
# has its own target, so the low bits of T differ between carriers.
def strobe_drift(K):
    length, quiet = 32000, 2000
    writes = []
    for c in range(6):
        writes.append((carrier_register(c, 0x2), 0x3000))
        writes.append((carrier_register(c, 0x3), LOOP_PULL))
        writes.append((carrier_register(c, 0x4), 0x800 * c))
    pilots = [1.9e6 * (-1) ** c for c in range(6)]
    return Case("strobe_drift", length, quiet, composite(length, quiet, seed=19, pilots=pilots, modulated=False),
                strobe_period=100, first_strobe=quiet + 357, writes=writes,
                strobe=drifting_strobes(length, quiet + 357, 100, 105.1, 150))


def fill_dmax(K):
    length, quiet = 12000, 2000
    return Case("fill_dmax", length, quiet, composite(length, quiet, seed=15),
                writes=[(0x02, 8192 - 16 * K - 16)])


def fill_d16(K):
    length = 8000
    return Case("fill_d16", length, 0, composite(length, 0, seed=16))


def gaps(K):
    length = 10000
    rng = np.random.default_rng(17)
    valid = np.ones(length, dtype=bool)
    valid[rng.choice(np.arange(100, length), size=60, replace=False)] = False
    valid[5003:5023] = False
    # Invalid cycles keep their data, so the zero must come from adc_valid
    return Case("gaps", length, 0, composite(length, 0, seed=17), valid=valid)


# An input of a few LSB keeps the bin samples within a few units of zero. With
# the frequency loops slowed the phase stays next to zero, where COS is 32767,
# so a bin sample of 1 or j leaves a derotation sum one below a multiple of 2^15.
def faint(K):
    length, quiet = 8000, 2000
    rng = np.random.default_rng(18)
    samples = np.zeros(length, dtype=np.int64)
    live = rng.random(length - quiet) < 0.05
    samples[quiet:][live] = rng.choice((-1, 1), np.count_nonzero(live))
    writes = [(carrier_register(c, 0x3), LOOP_STILL) for c in range(6)]
    return Case("faint", length, quiet, samples, writes=writes)


def backpressure(K):
    length, quiet = 12000, 2000
    return Case("backpressure", length, quiet, composite(length, quiet, seed=11),
                strobe_period=7680, first_strobe=quiet + 1235)


BUILDERS = (workload, freq_lock, strobe_770, strobe_800, strobe_drift, fill_dmax, fill_d16, gaps, faint,
            backpressure)


# REVISION B CASES
# A timed write takes effect on the edge that takes its sample. A case runs in
# segments with a core reset between them. Each segment counts its samples from
# 0 and starts with every register at its reset value, and the configuration
# writes belong to the first.

DELAY = 0x02
EVENT_WRITE = 0x1
EVENT_RESET = 0x2
EVENT_END = 0xF
SHIFT_MIDFRAME = 100


class Segment:
    def __init__(self, samples, strobes, timed=()):
        self.samples = samples
        self.length = len(samples)
        self.strobe = np.zeros(self.length, dtype=bool)
        self.strobe[list(strobes)] = True
        self.timed = [(sample, DELAY, data) for sample, data in timed]


class SegmentedCase:
    def __init__(self, name, quiet, segments, writes=()):
        self.name = name
        self.quiet = quiet
        self.segments = segments
        self.writes = list(writes)
        self.mask = 0x3F
        self.strobe_period = 0
        self.first_strobe = 0
        self.samples = np.concatenate([segment.samples for segment in segments])
        self.strobe = np.concatenate([segment.strobe for segment in segments])
        self.valid = np.ones(len(self.samples), dtype=bool)
        self.length = len(self.samples)
        assert np.all(segments[0].samples[:quiet] == 0) and not np.any(segments[0].strobe[:quiet])

        # The testbench needs room around each timed write for its transfer.
        for index, segment in enumerate(segments):
            times = [sample for sample, _, _ in segment.timed]
            earliest = quiet + 100 if index == 0 else 200
            assert all(time >= earliest for time in times[:1]), (name, index)
            assert all(later - earlier >= 200 for earlier, later in zip(times, times[1:])), (name, index)
            assert all(time < segment.length - 200 for time in times[-1:]), (name, index)

    def run(self, write_time, K, revision="B", tail=0):
        results = []
        for index, segment in enumerate(self.segments):
            writes = list(segment.timed)
            if index == 0:
                writes += [(write_time, address, data) for address, data in self.writes]
            extra = tail if index == len(self.segments) - 1 else 0
            samples = np.concatenate([segment.samples, np.zeros(extra, dtype=np.int64)])
            strobe = np.concatenate([segment.strobe, np.zeros(extra, dtype=bool)])
            valid = np.ones(len(samples), dtype=bool)
            results.append(model.simulate(samples, valid, strobe, writes, K=K, revision=revision))
        return results

    def expected(self, results):
        """Expected words, and the index of the first word of each later segment."""
        words = []
        boundaries = []
        for segment, result in zip(self.segments, results):
            last_hop = (segment.length - LANE_LATENCY - 8) // 8
            words += [word for word, hop in zip(result.words, result.word_hops)
                      if hop <= last_hop and self.mask >> word[0] & 1]
            boundaries.append(len(words))
        return words, boundaries[:-1]

    def moved(self, segment, write, offset):
        """The same case with one timed write moved by offset samples."""
        other = copy.deepcopy(self)
        sample, address, data = other.segments[segment].timed[write]
        other.segments[segment].timed[write] = (sample + offset, address, data)
        return other


# Settings written between strobes, which fall at several offsets in the hop.
# The last setting has no strobe after it, so it must never act.
def revb_midframe(K):
    quiet = 2000
    segment = Segment(composite(14000, quiet, seed=21), strobes=(3005, 6407, 9600, 10404),
                      timed=((4500, 1200), (7800, 300), (11500, 5000)))
    return SegmentedCase("revb_midframe", quiet, [segment])


# A write on the strobe's edge is loaded and one on the next edge waits a frame.
# Two strobes in hop 1250 have a write between them, and the later load stands.
def revb_strobe_edge(K):
    quiet = 2000
    segment = Segment(composite(12000, quiet, seed=22), strobes=(4000, 6403, 8806, 10001, 10006),
                      timed=((4000, 700), (6404, 2000), (10003, 40)))
    return SegmentedCase("revb_strobe_edge", quiet, [segment])


# A core reset between a write and the next strobe. After it the offset is 16
# until a strobe, and the first strobe loads DELAY's reset value.
def revb_reset(K):
    quiet = 2000
    before = Segment(composite(8000, quiet, seed=23), strobes=(3003,), timed=((5000, 1500),))
    after = Segment(composite(8000, 0, seed=24), strobes=(2004, 5006, 7000), timed=((3500, 900),))
    return SegmentedCase("revb_reset", quiet, [before, after], writes=[(DELAY, 600)])


# DELAY raised to its maximum in the quiet part acts only from the first strobe.
def revb_first_strobe(K):
    quiet = 2000
    segment = Segment(composite(14000, quiet, seed=25), strobes=(4005, 9000, 12000))
    return SegmentedCase("revb_first_strobe", quiet, [segment], writes=[(DELAY, 8192 - 16 * K - 16)])


REVISION_B_BUILDERS = (revb_midframe, revb_strobe_edge, revb_reset, revb_first_strobe)


def delay_steps(result):
    """(first hop, offset) for every change of the read offset."""
    delays = result.delays.tolist()
    return [(0, delays[0])] + [(hop, delays[hop]) for hop in range(1, len(delays)) if delays[hop] != delays[hop - 1]]


def check_revision_b(case, results, expected, K):
    words = expected[0]
    steps = [delay_steps(result) for result in results]
    if case.name == "revb_midframe":
        assert steps == [[(0, 16), (801, 1200), (1201, 300)]], steps
        for write in range(len(case.segments[0].timed)):
            for offset in (-SHIFT_MIDFRAME, SHIFT_MIDFRAME):
                other = case.moved(0, write, offset)
                assert other.expected(other.run(0, K))[0] == words, (write, offset)
    if case.name == "revb_strobe_edge":
        assert steps == [[(0, 16), (501, 700), (1101, 2000), (1251, 40)]], steps

        # Each write sits on the boundary of the strobe that it must meet or miss.
        for write, same, differs in ((0, -1, 1), (1, 1, -1), (2, 3, 4)):
            other = case.moved(0, write, same)
            assert other.expected(other.run(0, K))[0] == words, (write, same)
            other = case.moved(0, write, differs)
            assert other.expected(other.run(0, K))[0] != words, (write, differs)
    if case.name == "revb_reset":
        assert steps == [[(0, 16), (376, 600)], [(0, 16), (626, 900)]], steps
    if case.name == "revb_first_strobe":
        assert steps == [[(0, 16), (501, 8192 - 16 * K - 16)]], steps
        result = results[0]
        signal_back = (case.quiet + 8192 - 16 * K - 16 + 1 + 7) // 8
        held = [word for word, hop in zip(result.words, result.word_hops) if 505 <= hop < signal_back]
        before = [word for word, hop in zip(result.words, result.word_hops) if 300 <= hop <= 500]
        assert held and all(word[1] == 0 and word[2] == 0 for word in held)
        assert sum(1 for word in before if word[1] or word[2]) > 0.9 * len(before)

    # Revision A must give other words, or the case cannot tell the revisions apart.
    assert case.expected(case.run(0, K, revision="A"))[0] != words, case.name


# CHECKS ON THE MODEL

def derotation_edges(case, result, K):
    """Hops per carrier whose derotation sum, I or Q, is one below a multiple of 2^15."""
    timeline = model.register_timeline([(0, address, data) for address, data in case.writes], result.hops, K)
    counts = []
    for carrier in range(model.CARRIERS):
        count_i = count_q = 0
        for hop, entry in enumerate(result.traces[carrier]):
            if entry is None:
                continue
            b = timeline[hop][1][carrier]["bin"]
            x_i, x_q = int(result.bank["bin_i"][hop, b]), int(result.bank["bin_q"][hop, b])
            q = entry["P"] >> 22
            sine, cosine = model.SINE[q], model.SINE[(q + 256) & 1023]
            count_i += (x_i * cosine + x_q * sine) & 0x7FFF == 0x7FFF
            count_q += (x_q * cosine - x_i * sine) & 0x7FFF == 0x7FFF
        counts.append((count_i, count_q))
    return counts


def check_case(case, result, expected, K):
    if case.name == "freq_lock":
        for carrier in range(model.CARRIERS):
            trace = result.traces[carrier]
            unlocked = [h for h, entry in enumerate(trace) if not entry["phase_lock"]]
            assert result.phase_lock[carrier] == 1 and unlocked[-1] < result.hops - 500, (carrier, unlocked[-1])
    if case.name in ("strobe_770", "strobe_800"):
        assert result.timing_lock == [1] * 6, result.timing_lock
        recent = [entry["d"] for entry in result.traces[0][-(result.hops // 3):] if "d" in entry]
        assert len(recent) >= 3 and all(abs(d) < 1 << 24 for d in recent)
    if case.name == "strobe_770":
        words_0 = [word[1:] for word in expected if word[0] == 0]
        words_5 = [word[1:] for word in expected if word[0] == 5]
        assert words_0 == words_5 and len(words_0) > 1000
        third = [entry["mu"] for entry in result.traces[3][-1000:] if entry["output"] and entry["mu"] >> 14 == 2]
        assert len(third) == 200 and set(third) == {0xBFFE}, set(third)
    if case.name == "fill_dmax":
        first_signal_hop = (case.quiet + 8192 - 16 * K - 16 + 1 + 7) // 8
        early = [word for word, hop in zip(result.words, result.word_hops) if hop < first_signal_hop]
        late = [word for word, hop in zip(result.words, result.word_hops) if hop >= first_signal_hop + 4]
        assert all(word[1] == 0 and word[2] == 0 for word in early)
        assert sum(1 for word in late if word[1] or word[2]) > 0.9 * len(late)
        assert len([word for word in expected if word in late]) > 500
    if case.name == "strobe_drift":
        low = -(1 << 26)
        for carrier in range(model.CARRIERS):
            trace = result.traces[carrier]
            held = [h for h, entry in enumerate(trace) if entry["G"] == low]
            assert len(held) > 1500 and held[-1] == result.hops - 1, (carrier, len(held))
            assert all(entry["G"] < 1 << 26 for entry in trace)
    if case.name == "faint":
        edges = derotation_edges(case, result, K)
        assert all(count_i >= 12 and count_q >= 12 for count_i, count_q in edges), edges
        assert sum(1 for word in expected if word[1] or word[2]) > 0.5 * len(expected)
    if case.name == "gaps":
        assert not np.all(case.valid) and np.any(case.samples[~case.valid] != 0)


# LOCK BITS

def lock_history(result):
    """CSTATUS lock bits after every hop, phase_lock in bits 5:0 and timing_lock in bits 13:8."""
    history = []
    for hop in range(result.hops):
        word = 0
        for carrier in range(model.CARRIERS):
            entry = result.traces[carrier][hop]
            if entry:
                word |= entry["phase_lock"] << carrier | entry["timing_lock"] << (8 + carrier)
        history.append(word)
    return history


# FILES

def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def write_case(case, expected, locks, directory):
    directory.mkdir(parents=True, exist_ok=True)
    meta = [len(case.samples), len(expected), case.quiet, len(case.writes), case.mask,
            case.strobe_period, case.first_strobe if case.strobe_period else 0, len(locks)]
    write_lines(directory / "meta.hex", [f"{value:08X}" for value in meta])
    write_lines(directory / "locks.hex", [f"{value:04X}" for value in locks])

    stimulus = (case.strobe.astype(np.int64) << 15) | (case.valid.astype(np.int64) << 14) | (case.samples & 0x3FFF)
    write_lines(directory / "stim.hex", [f"{value:04X}" for value in stimulus])

    writes = [f"{address:02X}{data:08X}" for address, data in case.writes] or ["0000000000"]
    write_lines(directory / "config.hex", writes)

    words = [f"{carrier:01X}{i & 0xFFFF:04X}{q & 0xFFFF:04X}" for carrier, i, q in expected]
    write_lines(directory / "expect.hex", words)


def write_events(case, boundaries, directory):
    lines = []
    for index, segment in enumerate(case.segments):
        for sample, address, data in segment.timed:
            lines.append(f"{EVENT_WRITE:X}{sample:05X}{address:02X}{data:08X}")
        if index < len(boundaries):
            lines.append(f"{EVENT_RESET:X}{segment.length - 1:05X}00{boundaries[index]:08X}")
    lines.append(f"{EVENT_END:X}{0:015X}")
    write_lines(directory / "events.hex", lines)


def build_revision_b(builder, K):
    started = time.time()
    case = builder(K)
    results = case.run(0, K)
    expected, boundaries = case.expected(results)

    # The lock history runs in the last segment's count, and the testbench wants it to cover the
    # whole stimulus, so the quiet tail is longer by the earlier segments.
    tail = LOCK_TAIL + case.length - case.segments[-1].length
    locks = lock_history(case.run(0, K, tail=tail)[-1])
    late = case.run(case.quiet - 1, K, tail=tail)
    assert case.expected(late)[0] == expected, f"{case.name}: words depend on the time of the register writes"
    assert lock_history(late[-1]) == locks, f"{case.name}: lock bits depend on the time of the register writes"

    check_revision_b(case, results, (expected, boundaries), K)
    write_case(case, expected, locks, CASES / case.name)
    write_events(case, boundaries, CASES / case.name)
    steps = " ".join(f"{hop}:{delay}" for result in results for hop, delay in delay_steps(result))
    print(f"{case.name:17s} N={case.length:6d} E={len(expected):6d} Q={case.quiet:5d} "
          f"segments={len(case.segments)} offsets from hop {steps} {time.time() - started:5.1f} s")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--K", type=int, default=3, choices=(3, 4))
    parser.add_argument("--revision", default="A", choices=("A", "B"))
    parser.add_argument("cases", nargs="*")
    arguments = parser.parse_args()

    if arguments.revision == "B":
        for builder in REVISION_B_BUILDERS:
            if not arguments.cases or builder.__name__ in arguments.cases:
                build_revision_b(builder, arguments.K)
        return

    for builder in BUILDERS:
        if arguments.cases and builder.__name__ not in arguments.cases:
            continue
        started = time.time()
        case = builder(arguments.K)
        result = case.run(0, arguments.K)
        expected = case.expected(result)
        locks = lock_history(case.run(0, arguments.K, tail=LOCK_TAIL))

        # Write time must not matter, since the testbench writes somewhere in the quiet cycles
        if case.writes:
            late = case.run(case.quiet - 1, arguments.K, tail=LOCK_TAIL)
            assert case.expected(late) == expected, f"{case.name}: words depend on the time of the register writes"
            assert lock_history(late) == locks, f"{case.name}: lock bits depend on the time of the register writes"

        check_case(case, result, expected, arguments.K)
        write_case(case, expected, locks, CASES / case.name)
        changes = sum(1 for before, after in zip(locks, locks[1:]) if before != after)
        print(f"{case.name:13s} N={case.length:6d} E={len(expected):6d} Q={case.quiet:5d} "
              f"W={len(case.writes):2d} saturated={result.saturated} lock changes={changes:4d} "
              f"{time.time() - started:5.1f} s")


if __name__ == "__main__":
    main()

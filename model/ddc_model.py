import pathlib
import sys
from dataclasses import dataclass, field

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from coefficients import prototype_array  # noqa: E402
from tables import sine_quarter  # noqa: E402

CARRIERS = 6
BINS = 7
LINE_SAMPLES = 8192
ONE = 1 << 30  # one hop in the 2.30 timing format
STEP_NOMINAL = 0x50000000  # 1.25 hops
HALF_STEP = 0x28000000
MASK32 = 0xFFFFFFFF
TWIDDLE = (16384, 15137, 11585, 6270)

# cosine of angle q * pi / 8 as (sign, magnitude index)
COSINE = ((1, 0), (1, 1), (1, 2), (1, 3), (0, 0), (-1, 3), (-1, 2), (-1, 1),
          (-1, 0), (-1, 1), (-1, 2), (-1, 3), (0, 0), (1, 3), (1, 2), (1, 1))


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return low if value < low else high if value > high else value


def wrap_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def full_sine():
    quarter = sine_quarter()
    table = []
    for q in range(1024):
        quadrant, index = q >> 8, q & 255
        magnitude = quarter[index] if quadrant in (0, 2) else quarter[255 - index]
        table.append(magnitude if quadrant < 2 else -magnitude)
    return table


SINE = full_sine()


# REGISTER FILE

def global_reset():
    return {"enable": 0x3F, "delay": 16}


def carrier_reset(carrier):
    return {"bin": carrier + 1, "freq": 0, "target": 8192, "rate": 0,
            "kc": 4, "kpf": 4, "kif": 4, "kpt": 10, "kit": 13, "timing_target": 0}


class Registers:
    def __init__(self, K=4):
        self.K = K
        self.global_fields = global_reset()
        self.carrier_fields = [carrier_reset(c) for c in range(CARRIERS)]

    def delay_limit(self):
        return LINE_SAMPLES - 16 * self.K - 16

    def write(self, address, data):
        data &= MASK32
        if address == 0x01:
            self.global_fields["enable"] = data & 0x3F
        elif address == 0x02:
            self.global_fields["delay"] = clamp(data & 0x1FFF, 16, self.delay_limit())
        elif 0x10 <= address < 0x10 * (CARRIERS + 1):
            fields = self.carrier_fields[(address >> 4) - 1]
            offset = address & 0xF
            if offset == 0x0:
                fields["bin"] = max(data & 0x7, 1)
            elif offset == 0x1:
                fields["freq"] = data
            elif offset == 0x2:
                fields["target"] = data & 0x7FFF
                fields["rate"] = (data >> 16) & 0xF
            elif offset == 0x3:
                for position, name in enumerate(("kc", "kpf", "kif", "kpt", "kit")):
                    fields[name] = (data >> (4 * position)) & 0xF
            elif offset == 0x4:
                fields["timing_target"] = data & 0xFFFF

    def snapshot(self):
        return dict(self.global_fields), [dict(fields) for fields in self.carrier_fields]


def register_timeline(writes, hops, K):
    """Register values seen by each hop. A write at sample t is seen from hop ceil(t / 8) on."""
    registers = Registers(K)
    pending = sorted(writes, key=lambda write: write[0])
    timeline = []
    position = 0
    for hop in range(hops):
        while position < len(pending) and pending[position][0] <= 8 * hop:
            _, address, data = pending[position]
            registers.write(address, data)
            position += 1
        timeline.append(registers.snapshot())
    return timeline


def active_delays(writes, strobe, hops, K):
    """Revision B's read offset per hop. A strobe in sample i takes the writes at t <= i and acts from hop i // 8 + 1."""
    registers = Registers(K)
    pending = sorted((write for write in writes if write[1] == 0x02), key=lambda write: write[0])
    delays = np.full(hops, registers.global_fields["delay"], dtype=np.int64)
    position = 0
    for index in np.flatnonzero(np.asarray(strobe[:8 * hops])):
        while position < len(pending) and pending[position][0] <= index:
            _, address, data = pending[position]
            registers.write(address, data)
            position += 1
        delays[index // 8 + 1:] = registers.global_fields["delay"]
    return delays


# ANALYSIS BANK

def window_indices(hops, delays, K):
    taps = np.arange(16 * K)
    return 8 * np.arange(hops)[:, None] - 1 - np.asarray(delays)[:, None] - taps[None, :]


def analysis_bank(x, delays, K=4):
    """Bin samples (hops x 8, bins 1 to 7) from the ADC samples x and the per-hop delay."""
    x = np.asarray(x, dtype=np.int64)
    hops = len(delays)
    index = window_indices(hops, delays, K)
    written = index >= 0
    window = np.where(written, x[np.where(written, index, 0)], 0)

    # Fold
    weighted = window * prototype_array(K)[None, :]
    fold = weighted.reshape(hops, K, 16).sum(axis=1)
    assert np.all(np.abs(fold) < 1 << 31)

    # DFT input
    a = (fold[:, :8] + fold[:, 8:]) >> 12
    d = (fold[:, :8] - fold[:, 8:]) >> 12

    # Bins
    bin_i = np.zeros((hops, 8), dtype=np.int64)
    bin_q = np.zeros((hops, 8), dtype=np.int64)
    odd_hop = (np.arange(hops) & 1).astype(bool)
    accumulators = {}
    for b in range(1, BINS + 1):
        v = a if b % 2 == 0 else d
        sums = []
        for shift in (0, 4):
            total = np.zeros(hops, dtype=np.int64)
            for c in range(8):
                sign, magnitude = COSINE[(b * c - shift) % 16]
                if sign:
                    total += sign * ((v[:, c] * TWIDDLE[magnitude]) >> 14)
            sums.append(total)
        acc_i, acc_q = sums
        if b % 2 == 1:
            acc_i = np.where(odd_hop, -acc_i, acc_i)
            acc_q = np.where(odd_hop, -acc_q, acc_q)
        assert np.all(np.abs(acc_i) < 1 << 23) and np.all(np.abs(acc_q) < 1 << 23)
        accumulators[b] = (acc_i, acc_q)
        bin_i[:, b] = np.clip(acc_i >> 2, -(1 << 17), (1 << 17) - 1)
        bin_q[:, b] = np.clip(acc_q >> 2, -(1 << 17), (1 << 17) - 1)
    return {"bin_i": bin_i, "bin_q": bin_q, "a": a, "d": d, "fold": fold,
            "accumulators": accumulators, "window": window}


# CARRIER LANE

def mu_powers(mu):
    m1 = (mu * 10923) >> 16
    mu2 = (mu * mu) >> 16
    m2 = (mu2 * 10923) >> 16
    m3 = (mu2 * m1) >> 16
    return m1, m2, m3


def farrow(z0, z1, z2, z3, powers):
    """Cubic Lagrange value between z2 (mu = 0) and z1 (mu = 1), z0 newest."""
    m1, m2, m3 = powers
    w1 = -2 * z3 - 3 * z2 + 6 * z1 - z0
    w2 = 3 * z3 - 6 * z2 + 3 * z1
    w3 = -z3 + 3 * z2 - 3 * z1 + z0
    return sat(z2 + ((w1 * m1) >> 16) + ((w2 * m2) >> 16) + ((w3 * m3) >> 16), 18)


class Carrier:
    def __init__(self):
        self.reset()

    def reset(self):
        self.phase = 0  # P(k)
        self.phase_next = 0  # P(k+1)
        self.frequency = 0  # F
        self.timing = 0  # T(k)
        self.timing_next = 0  # T(k+1)
        self.step = STEP_NOMINAL  # S
        self.delay_integrator = 0  # G
        self.gain = 4096  # A
        self.correlator_i = 0
        self.correlator_q = 0
        self.history = [(0, 0)] * 3  # z1, z2, z3
        self.phase_lock = 0
        self.timing_lock = 0

    def hop(self, x_i, x_q, fields, tag, offset):
        """Process one bin sample. Returns the output word (i, q, clipped) or None."""
        trace = {"P": self.phase, "T": self.timing}

        # Derotation
        q = self.phase >> 22
        sine = SINE[q]
        cosine = SINE[(q + 256) & 1023]
        z_i = sat((x_i * cosine + x_q * sine) >> 15, 18)
        z_q = sat((x_q * cosine - x_i * sine) >> 15, 18)

        # Resampler
        output = self.timing < ONE
        mu = (self.timing >> 14) & 0xFFFF
        powers = mu_powers(mu)
        trace.update(output=output, mu=mu)
        (z1_i, z1_q), (z2_i, z2_q), (z3_i, z3_q) = self.history
        y = [farrow(z_i, z1_i, z2_i, z3_i, powers), farrow(z_q, z1_q, z2_q, z3_q, powers)]
        self.history = [(z_i, z_q), (z1_i, z1_q), (z2_i, z2_q)]

        # AGC and correlator
        word = None
        if output:
            o_i = sat((y[0] * self.gain) >> 14, 16)
            o_q = sat((y[1] * self.gain) >> 14, 16)
            clipped = o_i != (y[0] * self.gain) >> 14 or o_q != (y[1] * self.gain) >> 14
            word = (o_i, o_q, clipped)
            large, small = max(abs(o_i), abs(o_q)), min(abs(o_i), abs(o_q))
            magnitude = large + (small >> 1)
            self.gain = clamp(self.gain + ((fields["target"] - magnitude) >> (fields["rate"] + 4)), 0, 65535)
            kc = fields["kc"]
            self.correlator_i = wrap_signed(self.correlator_i + (((o_i << 8) - self.correlator_i) >> kc), 24)
            self.correlator_q = wrap_signed(self.correlator_q + (((o_q << 8) - self.correlator_q) >> kc), 24)

        # Frequency loop
        error = self.correlator_q << 8
        self.frequency = wrap_signed(self.frequency + (error >> (fields["kif"] + 8)), 32)
        increment = fields["freq"] + self.frequency + (error >> fields["kpf"])
        phase_new = (self.phase_next + increment) & MASK32

        # Delay loop
        step_held = self.step
        if tag:
            lag = (offset << 27) + ONE - self.timing_next
            error_timing = fields["timing_target"] * 20480 - lag
            if error_timing >= HALF_STEP:
                error_timing -= STEP_NOMINAL
            elif error_timing < -HALF_STEP:
                error_timing += STEP_NOMINAL
            self.delay_integrator = clamp(self.delay_integrator + (error_timing >> (fields["kit"] + 8)),
                                          -(1 << 26), 1 << 26)
            self.step = (STEP_NOMINAL - self.delay_integrator - (error_timing >> (fields["kpt"] + 8))) & MASK32
            self.timing_lock = int(abs(error_timing) < 1 << 24)
            trace["d"] = error_timing

        # Lock bits
        self.phase_lock = int(self.correlator_i > 0 and abs(self.correlator_q) < (self.correlator_i >> 3))

        # Phase and timing recursion
        timing_new = (self.timing_next - ONE + (step_held if self.timing_next < ONE else 0)) & MASK32
        self.phase, self.phase_next = self.phase_next, phase_new
        self.timing, self.timing_next = self.timing_next, timing_new

        trace.update(F=self.frequency, S=self.step, G=self.delay_integrator, A=self.gain,
                     CI=self.correlator_i, CQ=self.correlator_q, z=(z_i, z_q), y=tuple(y),
                     phase_lock=self.phase_lock, timing_lock=self.timing_lock)
        return word, trace


# WHOLE BLOCK

@dataclass
class Result:
    words: list = field(default_factory=list)  # (carrier, i, q) in stream order
    word_hops: list = field(default_factory=list)
    hops: int = 0
    bank: dict = field(default_factory=dict)
    delays: np.ndarray = None
    traces: list = field(default_factory=list)  # traces[carrier][hop], None while disabled
    saturated: list = field(default_factory=list)
    phase_lock: list = field(default_factory=list)
    timing_lock: list = field(default_factory=list)
    strobe_tags: list = field(default_factory=list)


def strobe_tags(strobe, hops):
    tags = [None] * hops
    for index in np.flatnonzero(np.asarray(strobe[:8 * hops])):
        tags[index >> 3] = int(index & 7)
    return tags


def simulate(samples, valid, strobe, writes=(), K=4, hops=None, keep_traces=True, revision="A"):
    """Run the block on per-sample inputs from sample 0.

    writes holds (sample, address, data) register writes, each taking effect on the edge that takes
    that sample. Revision B reads the delay line at the offset that the last frame strobe loaded.
    """
    samples = np.asarray(samples, dtype=np.int64)
    valid = np.asarray(valid, dtype=bool)
    strobe = np.asarray(strobe, dtype=bool)
    assert np.all(samples >= -8192) and np.all(samples < 8192)
    x = np.where(valid, samples, 0)
    if hops is None:
        hops = len(x) // 8

    timeline = register_timeline(writes, hops, K)
    assert revision in ("A", "B"), revision
    if revision == "B":
        delays = active_delays(writes, strobe, hops, K)
    else:
        delays = np.array([globals_["delay"] for globals_, _ in timeline], dtype=np.int64)
    bank = analysis_bank(x, delays, K)
    tags = strobe_tags(strobe, hops)

    result = Result(hops=hops, bank=bank, delays=delays, strobe_tags=tags)
    carrier_lane(bank["bin_i"], bank["bin_q"], tags, timeline, result, keep_traces)
    return result


def carrier_lane(bin_i, bin_q, tags, timeline, result=None, keep_traces=True):
    """Run the six carriers on bin samples (hops x 8, bins 1 to 7) and per-hop strobe tags."""
    result = result if result is not None else Result(hops=len(timeline), strobe_tags=list(tags))
    carriers = [Carrier() for _ in range(CARRIERS)]
    result.traces = [[] for _ in range(CARRIERS)]
    result.saturated = [0] * CARRIERS
    bin_i = np.asarray(bin_i).tolist()
    bin_q = np.asarray(bin_q).tolist()
    for hop in range(len(timeline)):
        global_fields, carrier_fields = timeline[hop]
        tag = tags[hop]
        for c in range(CARRIERS):
            carrier = carriers[c]
            if not global_fields["enable"] >> c & 1:
                carrier.reset()
                if keep_traces:
                    result.traces[c].append(None)
                continue
            fields = carrier_fields[c]
            b = fields["bin"]
            word, trace = carrier.hop(bin_i[hop][b], bin_q[hop][b], fields, tag is not None, tag or 0)
            if word is not None:
                result.words.append((c, word[0], word[1]))
                result.word_hops.append(hop)
                result.saturated[c] |= int(word[2])
            if keep_traces:
                result.traces[c].append(trace)
    result.phase_lock = [carrier.phase_lock for carrier in carriers]
    result.timing_lock = [carrier.timing_lock for carrier in carriers]
    return result

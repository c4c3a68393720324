import math
import pathlib
import sys
import traceback

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))

import ddc_model as model  # noqa: E402
from coefficients import amplitude, prototype, prototype_array  # noqa: E402

SAMPLE_RATE = 76.8e6
HOP_RATE = SAMPLE_RATE / 8
LOOP_FAST = 0x20444  # kpt 0, kit 2, others at reset


def tone(length, frequency, level, phase=0.0):
    n = np.arange(length)
    return np.round(level * np.cos(2 * np.pi * frequency / SAMPLE_RATE * n + phase)).astype(np.int64)


def quiet_inputs(length):
    return np.ones(length, dtype=bool), np.zeros(length, dtype=bool)


def strobes(length, period, first):
    strobe = np.zeros(length, dtype=bool)
    strobe[first::period] = True
    return strobe


def carrier_writes(carrier, offset, data, time=0):
    return (time, 0x10 * (carrier + 1) + offset, data)


def direct_bins(x, b, delay, hops, K):
    """Mix-and-filter reference y[h] for bin b."""
    p = prototype_array(K).astype(float)
    n = np.arange(16 * K)
    values = []
    for h in range(hops):
        index = 8 * h - 1 - delay - n
        window = np.where(index >= 0, x[np.maximum(index, 0)], 0).astype(float)
        values.append(np.sum(p * window * np.exp(-2j * np.pi * b * index / 16)))
    return np.array(values)


# PROTOTYPE

def test_prototype():
    for K in (3, 4):
        taps = prototype(K)
        assert len(taps) == 16 * K
        assert max(taps) == 32767 and min(taps) >= -32768
        assert taps == taps[::-1]
        half = 20 * math.log10(amplitude(taps, 1 / 32))
        assert abs(half + 6.02) < 0.05, half


# ANALYSIS BANK

def test_bank_against_reference():
    rng = np.random.default_rng(1)
    for K, delay in ((4, 16), (4, 37), (3, 16), (3, 8125)):
        hops = 160 + (delay + 16 * K) // 8
        for b in range(1, 8):
            x = tone(8 * hops, b * 4.8e6 + 150e3, 4000, rng.uniform(0, 2 * np.pi))
            valid, strobe = quiet_inputs(len(x))
            result = model.simulate(x, valid, strobe, [(0, 0x02, delay)], K=K, keep_traces=False)
            measured = result.bank["bin_i"][:, b] + 1j * result.bank["bin_q"][:, b]
            expected = direct_bins(x, b, delay, hops, K) * np.exp(-2j * np.pi * b * (1 + delay) / 16) / 2 ** 14
            error = np.max(np.maximum(np.abs(measured.real - expected.real), np.abs(measured.imag - expected.imag)))
            assert np.max(np.abs(expected)) > 30000
            assert error <= 5, (K, delay, b, error)


def test_bank_offset_rotation():
    hops = 400
    for b in (2, 3):
        x = tone(8 * hops, b * 4.8e6 + 480e3, 4000, 0.3)
        valid, strobe = quiet_inputs(len(x))
        result = model.simulate(x, valid, strobe, keep_traces=False)
        z = result.bank["bin_i"][20:, b] + 1j * result.bank["bin_q"][20:, b]
        rotation = np.angle(np.mean(z[1:] * np.conj(z[:-1])))
        assert abs(rotation - np.pi / 10) < 0.01, (b, rotation)


def test_bank_worst_case_width():
    K = 4
    p = prototype_array(K)
    hop = 2000
    delay = 16
    for c in range(8):
        x = np.zeros(8 * (hop + 1), dtype=np.int64)
        for m in (c, c + 8):
            for k in range(K):
                n = 16 * k + m
                x[8 * hop - 1 - delay - n] = 8191 if p[n] > 0 else -8192
        valid, strobe = quiet_inputs(len(x))
        result = model.simulate(x, valid, strobe, K=K, keep_traces=False)
        a = int(result.bank["a"][hop, c])
        bound = sum(int(abs(p[16 * k + m])) * (8191 if p[16 * k + m] > 0 else 8192)
                    for k in range(K) for m in (c, c + 8)) >> 12
        assert a == bound, (c, a, bound)
        assert -(1 << 19) <= a < 1 << 19


# RESAMPLER

def test_farrow():
    level = 50000
    omega = 0.12
    for mu_fraction in (0.0, 0.25, 0.5, 0.75):
        timing = int(mu_fraction * (1 << 30))
        mu = (timing >> 14) & 0xFFFF
        powers = model.mu_powers(mu)
        worst = 0.0
        for start in np.linspace(0, 2 * np.pi, 37):
            samples = [round(level * math.cos(omega * t + start)) for t in (-1, 0, 1, 2)]
            z3, z2, z1, z0 = samples
            value = model.farrow(z0, z1, z2, z3, powers)
            exact = level * math.cos(omega * mu_fraction + start)
            worst = max(worst, abs(value - exact))
            if mu == 0:
                assert value == z2
        assert worst < 4, (mu_fraction, worst)


# CARRIER LANE

def test_stream_order_and_rate():
    length = 8000
    x = tone(length, 2 * 4.8e6, 2000)
    valid, strobe = quiet_inputs(length)
    result = model.simulate(x, valid, strobe, keep_traces=False)
    keys = [(hop, word[0]) for hop, word in zip(result.word_hops, result.words)]
    assert keys == sorted(keys)
    for c in range(6):
        count = sum(1 for word in result.words if word[0] == c)
        assert abs(count - 0.8 * result.hops) <= 2, (c, count)


def test_frequency_lock():
    length = 40000
    x = tone(length, 2 * 4.8e6 + 20e3, 4000)
    valid, strobe = quiet_inputs(length)
    result = model.simulate(x, valid, strobe)
    assert result.phase_lock[1] == 1
    expected = 20e3 / HOP_RATE * 2 ** 32
    final = result.traces[1][-1]["F"]
    assert abs(final - expected) < 0.01 * expected, (final, expected)
    unlocked = [h for h, trace in enumerate(result.traces[1]) if not trace["phase_lock"]]
    assert unlocked[-1] < 1000, unlocked[-1]


def delay_loop_case(period, first, target, length, bin_tone=None):
    valid, _ = quiet_inputs(length)
    strobe = strobes(length, period, first)
    x = np.zeros(length, dtype=np.int64) if bin_tone is None else tone(length, bin_tone * 4.8e6, 3000)
    writes = []
    for c in range(6):
        writes.append(carrier_writes(c, 0x3, LOOP_FAST))
        writes.append(carrier_writes(c, 0x4, target))
    return model.simulate(x, valid, strobe, writes), strobe


def output_times(trace):
    """Sample time of every output of a carrier, from its hop index and mu."""
    return np.array([8 * (hop - 2) + 8 * entry["mu"] / 65536
                     for hop, entry in enumerate(trace) if entry["output"]])


def test_delay_loop_grid_phase():
    target = 0x4000
    runs = [(770, 1000 + phase) for phase in range(8)] + [(800, 1000), (800, 1013)]
    for period, first in runs:
        length = 30000 if period == 770 else 24000
        result, strobe = delay_loop_case(period, first, target, length)
        times = output_times(result.traces[0])
        settled = 0
        for strobe_time in np.flatnonzero(strobe):
            if strobe_time < 19000 or strobe_time >= 8 * result.hops - 40:
                continue
            nearest = times[np.argmin(np.abs(times - strobe_time))]
            grid = ((strobe_time - nearest) / 10.0 - target / 65536) % 1.0
            grid = min(grid, 1.0 - grid)
            assert grid < 1 / 64, (period, first, strobe_time, grid)
            settled += 1
        assert settled >= 4
        assert result.timing_lock == [1] * 6, (period, first, result.timing_lock)


def test_delay_loop_equal_targets():
    writes = []
    for c in range(6):
        writes.append(carrier_writes(c, 0x3, LOOP_FAST))
        writes.append(carrier_writes(c, 0x4, 0x4000 if c in (0, 2, 5) else 0xA000))
    writes.append(carrier_writes(5, 0x0, 3))
    writes.append(carrier_writes(0, 0x0, 3))
    length = 24000
    valid, _ = quiet_inputs(length)
    strobe = strobes(length, 770, 1003)
    x = tone(length, 3 * 4.8e6 + 10e3, 3000)
    result = model.simulate(x, valid, strobe, writes)
    timing = [[entry["T"] for entry in result.traces[c]] for c in range(6)]
    assert timing[0] == timing[2] == timing[5]
    assert timing[1] == timing[3] == timing[4]
    assert timing[0] != timing[1]
    words = {c: [word[1:] for word in result.words if word[0] == c] for c in range(6)}
    assert words[0] == words[5] and len(words[0]) > 1000


def test_disable_restarts_from_reset():
    length = 8000
    x = tone(length, 4 * 4.8e6 + 5e3, 3000)
    valid, strobe = quiet_inputs(length)
    result = model.simulate(x, valid, strobe, [(2000, 0x01, 0x37), (4000, 0x01, 0x3F)])
    off_hops = set(range(250, 500))
    assert all(result.traces[3][h] is None for h in off_hops)
    assert not any(word[0] == 3 and hop in off_hops for hop, word in zip(result.word_hops, result.words))
    assert result.traces[3][249]["A"] != 4096
    first = result.traces[3][500]
    assert first["P"] == 0 and first["T"] == 0 and first["output"]
    late = model.simulate(x, valid, strobe, [(0, 0x01, 0x37), (4000, 0x01, 0x3F)])
    assert result.traces[3][500:] == late.traces[3][500:]


def test_register_clamps():
    registers = model.Registers(K=4)
    registers.write(0x02, 3)
    assert registers.global_fields["delay"] == 16
    registers.write(0x02, 0xFFFFFFFF)
    assert registers.global_fields["delay"] == 8112
    registers = model.Registers(K=3)
    registers.write(0x02, 8190)
    assert registers.global_fields["delay"] == 8128
    registers.write(0x10, 0)
    assert registers.carrier_fields[0]["bin"] == 1
    registers.write(0x60, 0xF)
    assert registers.carrier_fields[5]["bin"] == 7
    registers.write(0x23, 0x12345678)
    fields = registers.carrier_fields[1]
    assert (fields["kc"], fields["kpf"], fields["kif"], fields["kpt"], fields["kit"]) == (8, 7, 6, 5, 4)
    registers.write(0x32, 0xFFFFFFFF)
    assert registers.carrier_fields[2]["target"] == 0x7FFF and registers.carrier_fields[2]["rate"] == 15


def test_fill_zero_until_written():
    quiet = 2000
    length = 12000
    x = tone(length, 2 * 4.8e6, 3000)
    x[:quiet] = 0
    valid, strobe = quiet_inputs(length)
    result = model.simulate(x, valid, strobe, [(8, 0x02, 8112)])
    first_signal_hop = (quiet + 8112 + 1 + 7) // 8
    assert np.all(result.bank["bin_i"][1:first_signal_hop] == 0)
    assert np.all(result.bank["bin_q"][1:first_signal_hop] == 0)
    assert np.any(result.bank["bin_i"][first_signal_hop:first_signal_hop + 20, 2] != 0)


def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    passed = failed = 0
    for name, function in tests:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
        else:
            passed += 1
            print(f"ok   {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

import functools

import numpy as np

KAISER_BETA = 5.0
HALF_AMPLITUDE_FREQUENCY = 1.0 / 32.0  # cycles per sample
LARGEST_TAP = 32767


def amplitude(taps, frequency):
    n = np.arange(len(taps))
    response = np.exp(-2j * np.pi * frequency * n) @ np.asarray(taps, dtype=float)
    return abs(response) / abs(np.sum(taps))


def windowed_sinc(length, cutoff):
    n = np.arange(length) - (length - 1) / 2.0
    return np.sinc(2.0 * cutoff * n) * np.kaiser(length, KAISER_BETA)


@functools.lru_cache(maxsize=None)
def prototype(K):
    """Integer taps p[0 .. 16K-1] of the analysis prototype."""
    length = 16 * K

    # Cutoff search
    # A short Kaiser sinc misses its nominal cutoff by about 1%, so the cutoff
    # is trimmed until the amplitude at 1/32 is exactly half the DC gain.
    low, high = 0.5 * HALF_AMPLITUDE_FREQUENCY, 2.0 * HALF_AMPLITUDE_FREQUENCY
    for _ in range(80):
        middle = 0.5 * (low + high)
        if amplitude(windowed_sinc(length, middle), HALF_AMPLITUDE_FREQUENCY) < 0.5:
            low = middle
        else:
            high = middle
    taps = windowed_sinc(length, 0.5 * (low + high))

    # Scale and round
    taps = taps * (LARGEST_TAP / np.max(np.abs(taps)))
    integers = np.floor(taps + 0.5).astype(np.int64)
    assert integers.max() == LARGEST_TAP and integers.min() >= -32768
    return tuple(int(value) for value in integers)


def prototype_array(K):
    return np.array(prototype(K), dtype=np.int64)


def response_db(K, frequency):
    return 20.0 * np.log10(amplitude(prototype(K), frequency))


if __name__ == "__main__":
    for K in (3, 4):
        taps = prototype(K)
        grid = np.linspace(0.0, 0.5, 4001)
        stop = max(amplitude(taps, f) for f in grid if f >= 1.0 / 16.0)
        print(f"K={K} taps={len(taps)} at 1/32: {response_db(K, 1 / 32):.3f} dB "
              f"at 4.8 MHz: {response_db(K, 1 / 16):.2f} dB "
              f"worst beyond 4.8 MHz: {20 * np.log10(stop):.2f} dB")
        print("  ", taps)

# Lane stimulus and equalizer start taps

from dataclasses import dataclass

import numpy as np

from .fde import POINTS, TAP_ONE, TAP_BITS


def qam_levels(qam):
    count = 2 << qam
    delta = 64 >> qam
    return delta * (2 * np.arange(count) - (count - 1))


def qam_symbols(rng, qam, count):
    levels = qam_levels(qam)
    return levels[rng.integers(0, len(levels), count)] + 1j * levels[rng.integers(0, len(levels), count)]


def qam_power(qam):
    return 2.0 * float(np.mean(qam_levels(qam) ** 2))


@dataclass
class CarrierChannel:
    """Both polarizations of one carrier; gain and noise are in 10-bit ADC units per symbol grid unit."""
    taps_h: np.ndarray
    taps_v: np.ndarray
    coupling_h: tuple = (0.0, 0.0)
    coupling_v: tuple = (0.0, 0.0)
    gain: float = 2.8
    noise_rms: float = 4.0
    tone: tuple = None


def random_channel(rng, precursor=0.08, echoes=(0.22, 0.1, 0.04)):
    """Short causal channel with the main tap at index 1."""
    phases = np.exp(2j * np.pi * rng.random(len(echoes) + 1))
    magnitude = np.array([precursor, *echoes]) * (0.8 + 0.4 * rng.random(len(echoes) + 1))
    return np.concatenate(([magnitude[0] * phases[0]], [1.0], magnitude[1:] * phases[1:]))


def random_coupling(rng, level=0.08):
    phase = np.exp(2j * np.pi * rng.random(2))
    return (level * phase[0], 0.5 * level * phase[1])


MILD_ECHOES = (0.04, (0.1, 0.05, 0.02))


def default_carrier(rng, qam, gain=2.8, snr_db=36.0, coupling=0.08, mild=False):
    noise_rms = gain * np.sqrt(qam_power(qam) / 2.0) * 10.0 ** (-snr_db / 20.0)
    shape = MILD_ECHOES if mild else (0.08, (0.22, 0.1, 0.04))
    return CarrierChannel(random_channel(rng, *shape), random_channel(rng, *shape),
                          random_coupling(rng, coupling), random_coupling(rng, coupling),
                          gain=gain, noise_rms=noise_rms)


def received(rng, channel, symbols_h, symbols_v):
    """10-bit I/Q of both polarizations as complex integer arrays, and the number of clipped samples."""
    clipped = 0
    result = []
    for own, partner, taps, coupling in ((symbols_h, symbols_v, channel.taps_h, channel.coupling_h),
                                         (symbols_v, symbols_h, channel.taps_v, channel.coupling_v)):
        delayed = np.concatenate(([0], partner[:-1]))
        mixed = own + coupling[0] * partner + coupling[1] * delayed
        analog = channel.gain * np.convolve(mixed, taps)[:len(own)]
        analog = analog + channel.noise_rms * (rng.standard_normal(len(own)) + 1j * rng.standard_normal(len(own)))
        if channel.tone is not None and own is symbols_h:
            amplitude, frequency = channel.tone
            analog = analog + amplitude * np.exp(2j * np.pi * frequency * np.arange(len(own)))
        real = np.round(analog.real)
        imag = np.round(analog.imag)
        clipped += int(np.sum((real > 511) | (real < -512) | (imag > 511) | (imag < -512)))
        result.append(np.clip(real, -512, 511).astype(np.int64) + 1j * np.clip(imag, -512, 511).astype(np.int64))
    return result[0], result[1], clipped


def output_scale(width, output_shift):
    """Gain from the 10-bit input to the 8-bit output with unity taps."""
    return 2.0 ** (width - 10 - output_shift)


def mmse_taps(taps, gain, noise_rms, qam, scale):
    """Per-bin MMSE taps (24-bit integers by bin) aimed at the symbols delayed by the main tap."""
    delay = int(np.argmax(np.abs(taps)))
    response = np.fft.fft(scale * gain * np.asarray(taps), POINTS)
    bins = np.arange(POINTS)
    regularization = 2.0 * (scale * noise_rms) ** 2 / qam_power(qam)
    weights = np.conj(response) * np.exp(-2j * np.pi * bins * delay / POINTS)
    weights /= np.abs(response) ** 2 + regularization
    return quantize_taps(weights)


def unity_taps():
    return np.full(POINTS, TAP_ONE, dtype=np.int64), np.zeros(POINTS, dtype=np.int64)


def quantize_taps(weights):
    limit = (1 << (TAP_BITS - 1)) - 1
    real = np.clip(np.round(weights.real * TAP_ONE), -limit - 1, limit).astype(np.int64)
    imag = np.clip(np.round(weights.imag * TAP_ONE), -limit - 1, limit).astype(np.int64)
    return real, imag


def lane_symbols(r_h, r_v):
    """Symbols (i_h, q_h, i_v, q_v) of one lane."""
    return [(int(a.real), int(a.imag), int(b.real), int(b.imag)) for a, b in zip(r_h, r_v)]

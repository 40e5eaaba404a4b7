# ============================================================================
# stimulus.py
# Periodic ADC stimuli for one lane
# ============================================================================

import numpy as np

from rxfe_model import WORDS_PER_PERIOD, pack_adc

SAMPLES = 2 * WORDS_PER_PERIOD
SYMBOLS = 6554
ROLL_OFF = 0.2
ADC_RMS = 40.0


# ----------------------------------------------------------------------------
# Band-limited QPSK
# ----------------------------------------------------------------------------

def raised_cosine(frequency, roll_off):
    """Raised-cosine spectrum, frequency in units of the symbol rate."""
    frequency = np.abs(frequency)
    inner = (1 - roll_off) / 2
    outer = (1 + roll_off) / 2
    edge = 0.5 * (1 + np.cos(np.pi / roll_off * (frequency - inner)))
    return np.where(frequency <= inner, 1.0,
                    np.where(frequency <= outer, edge, 0.0))


def qpsk_spectrum(seed, turns, periods, roll_off):
    """Harmonics of the rotated baseband, unit power."""
    samples = periods * SAMPLES
    symbol_count = periods * SYMBOLS
    rng = np.random.default_rng(seed)
    symbols = ((2 * rng.integers(0, 2, symbol_count) - 1)
               + 1j * (2 * rng.integers(0, 2, symbol_count) - 1)) / np.sqrt(2)

    harmonic = np.fft.fftfreq(samples, 1.0 / samples).astype(int)
    symbol_spectrum = np.fft.fft(symbols)[harmonic % symbol_count]
    spectrum = symbol_spectrum * raised_cosine(harmonic / symbol_count,
                                               roll_off)

    # Carrier rotation by a whole number of turns per period
    spectrum = np.roll(spectrum, turns * periods)
    power = np.sum(np.abs(spectrum) ** 2) / samples ** 2
    return spectrum / np.sqrt(power)


def sample_at(spectrum, delay):
    """Complex waveform at sample times n + delay."""
    samples = len(spectrum)
    harmonic = np.fft.fftfreq(samples, 1.0 / samples)
    return np.fft.ifft(spectrum * np.exp(2j * np.pi * harmonic * delay
                                         / samples))


def quantize(values):
    return np.clip(np.round(values), -128, 127).astype(np.int64)


def qpsk(seed, skew=0.0, gain=1.0, phase_deg=0.0, turns=0, carrier_deg=45.0,
         noise=1.0, rms=ADC_RMS, periods=1, roll_off=ROLL_OFF):
    """I and Q samples of a QPSK lane, periods x 8192 samples.

    A positive skew means that Q sample n holds the waveform at time
    n + skew, which places the lag-curve minimum at lag +skew. Gain and
    phase_deg set the Q path imbalance.
    """
    spectrum = qpsk_spectrum(seed, turns, periods, roll_off)
    spectrum = spectrum * np.exp(1j * np.deg2rad(carrier_deg))
    scale = rms * np.sqrt(2)
    phase = np.deg2rad(phase_deg)

    on_time = sample_at(spectrum, 0.0)
    skewed = sample_at(spectrum, skew)
    i_wave = scale * on_time.real
    q_wave = scale * gain * (np.cos(phase) * skewed.imag
                             + np.sin(phase) * skewed.real)

    rng = np.random.default_rng(seed + 1000)
    i_wave = i_wave + noise * rng.standard_normal(len(spectrum))
    q_wave = q_wave + noise * rng.standard_normal(len(spectrum))
    return quantize(i_wave), quantize(q_wave)


# ----------------------------------------------------------------------------
# Degenerate lanes
# ----------------------------------------------------------------------------

def constant(i_value, q_value):
    return (np.full(SAMPLES, i_value, dtype=np.int64),
            np.full(SAMPLES, q_value, dtype=np.int64))


def idle():
    return constant(0, 0)


def in_phase_copy(seed):
    i_samples, _ = qpsk(seed)
    return i_samples, i_samples.copy()


def words(samples):
    i_samples, q_samples = samples
    return pack_adc(i_samples, q_samples)

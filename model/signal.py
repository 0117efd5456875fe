"""Antenna signal generator for the test cases."""

from dataclasses import dataclass

import numpy as np

OVERSAMPLE = 16
SAMPLE_LIMIT = 2047


@dataclass
class AntennaSignal:
    amplitude: float          # signal amplitude in sample units
    noise: float              # noise standard deviation per component
    delay: int                # whole symbols behind the transmitter's symbol 0
    boundary: float           # first received symbol boundary, in samples after sample 0
    rate_offset: float        # symbol and subcarrier rate above 1/8 per sample, relative
    carrier_word: float       # residual carrier frequency in NCO units (2^24 per cycle)
    carrier_phase: float      # carrier phase at sample 0, radians

    @property
    def symbol_period(self):
        return 8.0 / (1.0 + self.rate_offset)

    def received_symbol(self, time):
        """Received symbol number at a time in samples; symbol r carries data r - delay."""
        return np.floor((time - self.boundary) / self.symbol_period).astype(np.int64)


def make_data(first, count, seed):
    """BPSK data for transmitted symbols first .. first + count - 1."""
    rng = np.random.default_rng(seed)
    return rng.integers(0, 2, count) * 2 - 1, first


def antenna_samples(signal, data, sample_count, seed):
    """Quantized complex samples of one antenna: I and Q as integer arrays."""
    values, first = data
    rng = np.random.default_rng(seed)

    # modulation averaged over each sample interval, as the decimators' filter would
    offsets = (np.arange(OVERSAMPLE) + 0.5) / OVERSAMPLE - 0.5
    time = np.arange(sample_count)[:, None] + offsets[None, :]
    position = (time - signal.boundary) / signal.symbol_period
    symbol = np.floor(position).astype(np.int64)
    bits = values[symbol - signal.delay - first]
    subcarrier = np.where(position - symbol < 0.5, 1.0, -1.0)
    baseband = (bits * subcarrier).mean(axis=1)

    # residual carrier and noise
    sample_time = np.arange(sample_count)
    phase = signal.carrier_phase + 2 * np.pi * signal.carrier_word / 2 ** 24 * sample_time
    wave = signal.amplitude * baseband * np.exp(1j * phase)
    noise = rng.normal(0.0, signal.noise, (2, sample_count))
    sample_i = np.clip(np.rint(wave.real + noise[0]), -SAMPLE_LIMIT, SAMPLE_LIMIT).astype(np.int64)
    sample_q = np.clip(np.rint(wave.imag + noise[1]), -SAMPLE_LIMIT, SAMPLE_LIMIT).astype(np.int64)
    return sample_i, sample_q


def sample_word(valid, tag, sample_i, sample_q):
    return ((valid & 1) << 28) | ((tag & 0xF) << 24) | ((int(sample_i) & 0xFFF) << 12) | (int(sample_q) & 0xFFF)


def interleave(antenna_streams, sample_count):
    """Round-robin stimulus words, antenna a's sample m in cycle 8m + a."""
    words = []
    for m in range(sample_count):
        for antenna, (sample_i, sample_q) in enumerate(antenna_streams):
            words.append(sample_word(1, antenna, sample_i[m], sample_q[m]))
    return words

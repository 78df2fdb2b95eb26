# Capture stimulus

import numpy as np

SAMPLE_RATE = 491.52e6
FULL_SCALE = 32768
MARGIN = 256

# Memory-polynomial amplifiers, coefficient[order][tap] on full-scale input.
# The receiver gain is folded in, so the small-signal gain is near 1.
AMPLIFIERS = {
    "class_ab": {
        1: [1.0513 + 0.0904j, -0.0680 - 0.0023j, 0.0289 - 0.0054j],
        3: [-0.0294 - 0.1575j, 0.1213 + 0.1258j, -0.0337 - 0.0506j],
        5: [-0.2849 - 0.2073j, -0.0723 - 0.1102j, 0.0363 + 0.0445j],
    },
    "doherty": {
        1: [0.95 + 0.10j, -0.05 + 0.04j, 0.03 - 0.02j],
        3: [0.25 - 0.15j, 0.08 + 0.05j, -0.04 + 0.02j],
        5: [-0.60 + 0.20j, -0.10 - 0.08j, 0.05 - 0.02j],
        7: [0.30 - 0.10j, 0.05 + 0.03j],
    },
    "compressed": {
        1: [1.0 + 0.05j, 0.08 - 0.05j],
        3: [-0.30 - 0.12j, -0.05 + 0.03j],
        5: [0.20 + 0.10j, 0.02 - 0.02j],
        7: [-0.10 - 0.05j],
    },
    "gan": {
        1: [0.90 + 0.30j, 0.12 - 0.08j, -0.05 + 0.04j, 0.02 - 0.01j],
        3: [-0.15 + 0.05j, -0.06 - 0.02j, 0.02 + 0.01j],
        5: [0.05 - 0.03j, 0.01 + 0.01j],
        7: [-0.02 + 0.00j],
    },
    "linear": {
        1: [0.9 + 0.2j],
    },
}


def multicarrier(length, rng, bandwidth=100e6, peak=0.95, fft_size=4096):
    # Build random QAM symbols on the occupied carriers
    spacing = SAMPLE_RATE / fft_size
    half_span = int(bandwidth / 2 / spacing)
    carriers = np.r_[1:half_span + 1, fft_size - half_span:fft_size]
    symbols = []
    while sum(len(s) for s in symbols) < length:
        spectrum = np.zeros(fft_size, dtype=complex)
        levels = np.array([-3, -1, 1, 3])
        spectrum[carriers] = rng.choice(levels, carriers.size) + 1j * rng.choice(levels, carriers.size)
        symbols.append(np.fft.ifft(spectrum))
    signal = np.concatenate(symbols)[:length]

    # Scale so that the largest part approaches full scale
    return signal * (peak / np.max(np.abs(np.r_[signal.real, signal.imag])))


def rescaled(model, factor):
    # Same amplifier seen through a reference scaled by 1 / factor
    return {order: [value * factor ** (order - 1) for value in taps]
            for order, taps in model.items()}


def amplifier(signal, model):
    if isinstance(model, str):
        model = AMPLIFIERS[model]
    out = np.zeros_like(signal)
    for order, taps in model.items():
        term = signal * np.abs(signal) ** (order - 1)
        for tap, value in enumerate(taps):
            out[tap:] += value * term[:len(signal) - tap]
    return out


def fractional_delay(signal, delay, half_length=64):
    # Delay by a whole number of samples plus a Kaiser-windowed sinc fraction
    whole = int(np.floor(delay))
    fraction = delay - whole
    taps = np.arange(-half_length, half_length + 1)
    kernel = np.sinc(taps - fraction) * np.kaiser(taps.size, 9.0)
    kernel /= np.sum(kernel)
    shifted = np.convolve(signal, kernel)[half_length:half_length + len(signal)]

    # Shift by the whole part with zeros let in at the open end
    out = np.zeros_like(shifted)
    if whole >= 0:
        out[whole:] = shifted[:len(shifted) - whole]
    else:
        out[:whole] = shifted[-whole:]
    return out


def quantize(signal):
    parts = np.stack([signal.real, signal.imag], axis=-1) * FULL_SCALE
    return np.clip(np.rint(parts), -32768, 32767).astype(np.int64)


def capture_length(gap=1500):
    return 2 * MARGIN + 2 * 512 + gap


def chain_capture(rng, model, delays, signal=None, gain=1.0, noise_db=-65.0, obs_clip=None,
                  gap=1500):
    # Lay out two halves with room for the amplifier memory and the delay
    start = [MARGIN, MARGIN + 512 + gap]
    length = capture_length(gap)
    if signal is None:
        signal = multicarrier(length, rng)
    reference = quantize(signal[:length])
    ref_float = (reference[:, 0] + 1j * reference[:, 1]) / FULL_SCALE

    # Amplifier output with receiver noise
    output = amplifier(ref_float, model) * gain
    noise_rms = np.sqrt(np.mean(np.abs(output) ** 2)) * 10 ** (noise_db / 20)
    noise = rng.standard_normal(length) + 1j * rng.standard_normal(length)
    output = output + noise_rms * noise / np.sqrt(2)

    # Decimate each half at its own delay
    refs = []
    observations = []
    for half, delay in enumerate(delays):
        delayed = fractional_delay(output, delay)
        obs = delayed[start[half] + 2 * np.arange(256)]
        if obs_clip is not None:
            obs = (np.clip(obs.real, -obs_clip, obs_clip)
                   + 1j * np.clip(obs.imag, -obs_clip, obs_clip))
        refs.append(reference[start[half]:start[half] + 512])
        observations.append(quantize(obs))
    return refs, observations

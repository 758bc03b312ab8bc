"""256-point fixed-point FFT of the ID detector, bit-exact."""

import numpy as np

SIZE = 256
STAGES = 8


def round_half_away(value):
    return np.sign(value) * np.floor(np.abs(value) + 0.5)


def twiddles():
    """wr, wi for W^k, k = 0..127, Q14."""
    k = np.arange(SIZE // 2)
    angle = 2 * np.pi * k / SIZE
    wr = round_half_away(16384 * np.cos(angle)).astype(np.int64)
    wi = round_half_away(-16384 * np.sin(angle)).astype(np.int64)
    return wr, wi


TWIDDLE_RE, TWIDDLE_IM = twiddles()


def bit_reverse(index, bits=STAGES):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (index & 1)
        index >>= 1
    return result


BIT_REVERSED = np.array([bit_reverse(i) for i in range(SIZE)])


def fft256(sample_i, sample_q):
    """Forward FFT of 256 8-bit samples, returning 16-bit X[k] in natural order."""
    real = np.asarray(sample_i, dtype=np.int64)[BIT_REVERSED] << 6
    imag = np.asarray(sample_q, dtype=np.int64)[BIT_REVERSED] << 6

    for stage in range(STAGES):
        half = 1 << stage
        blocks = SIZE // (2 * half)
        j = np.arange(half)
        wr = TWIDDLE_RE[j * (SIZE // 2 // half)]
        wi = TWIDDLE_IM[j * (SIZE // 2 // half)]
        top = (np.arange(blocks)[:, None] * 2 * half + j[None, :]).ravel()
        bottom = top + half
        wr = np.tile(wr, blocks)
        wi = np.tile(wi, blocks)

        ur, ui = real[top], imag[top]
        vr, vi = real[bottom], imag[bottom]
        tr = (vr * wr - vi * wi + 8192) >> 14
        ti = (vr * wi + vi * wr + 8192) >> 14
        real[top] = (ur + tr) >> 1
        imag[top] = (ui + ti) >> 1
        real[bottom] = (ur - tr) >> 1
        imag[bottom] = (ui - ti) >> 1

        for values in (real, imag, tr, ti):
            if values.min() < -32768 or values.max() > 32767:
                raise OverflowError(f"FFT stage {stage} leaves 16 bits")

    return real, imag


def subcarrier_bins(subcarriers):
    return np.asarray(subcarriers) % SIZE

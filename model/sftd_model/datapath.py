"""Ingest scaling, PSS coefficients, correlation, peaks, interpolation and frame offset."""

import numpy as np

from . import sequences

NUM_STREAMS = 4
NUM_PSS = 6
TAPS = 256
INSTANT_MOD = 1 << 16
P16_MOD = 1 << 20
NEGATIVE_LIMIT = 45056 * 16
FILL_FOR_PEAKS = 258

CLASS_FDD = 0
CLASS_TDD = 1
CLASS_NR = 2

D0_LTE_FDD = 1664
D0_LTE_TDD = 4408
D0_NR = (568, 2214, 4408, 6054)


def scale(samples, shift):
    """12-bit two's complement to 8 bits: round, arithmetic shift, saturate."""
    x = np.asarray(samples, dtype=np.int64)
    if shift > 0:
        x = (x + (1 << (shift - 1))) >> shift
    return np.clip(x, -128, 127)


def ref_frac(phase, phase_scale):
    return min(15, (min(phase, 511) * phase_scale) >> 16)


def ref16(index, phase, phase_scale):
    return (index * 16 + ref_frac(phase, phase_scale)) % P16_MOD


def magnitude(a, b):
    a = np.abs(np.asarray(a, dtype=np.int64))
    b = np.abs(np.asarray(b, dtype=np.int64))
    return np.maximum(a, b) + (np.minimum(a, b) >> 1)


# coefficients
def pss_spectrum(pss):
    """Subcarrier mapping of PSS index 0..5 as a 256-bin array."""
    spectrum = np.zeros(TAPS, dtype=complex)
    if pss < 3:
        spectrum[sequences.LTE_SUBCARRIERS % TAPS] = sequences.lte_pss(pss)
    else:
        spectrum[sequences.NR_SUBCARRIERS % TAPS] = sequences.nr_pss(pss - 3)
    return spectrum


def pss_time(pss):
    return np.fft.ifft(pss_spectrum(pss)) * TAPS


def quantize_coefficients(pss):
    """Time-domain PSS rounded to 4-bit I and Q, largest part at 7."""
    waveform = pss_time(pss)
    peak = max(np.abs(waveform.real).max(), np.abs(waveform.imag).max())
    scaled = waveform * (7.0 / peak)
    coef_i = np.rint(scaled.real).astype(np.int64)
    coef_q = np.rint(scaled.imag).astype(np.int64)
    return coef_i, coef_q


def coefficient_words(coef_i, coef_q):
    """48 coefficient RAM words of 256 bits, PSS p at words 8p..8p+7."""
    words = []
    for pss in range(NUM_PSS):
        for part in range(8):
            word = 0
            for u in range(32):
                t = 32 * part + u
                nibble = (int(coef_i[pss][t]) & 0xF) | ((int(coef_q[pss][t]) & 0xF) << 4)
                word |= nibble << (8 * u)
            words.append(word)
    return words


def unpack_coefficient_words(words):
    """Inverse of coefficient_words for a 64-entry RAM image."""
    coef_i = np.zeros((NUM_PSS, TAPS), dtype=np.int64)
    coef_q = np.zeros((NUM_PSS, TAPS), dtype=np.int64)
    for pss in range(NUM_PSS):
        for part in range(8):
            word = words[8 * pss + part]
            for u in range(32):
                nibble = (word >> (8 * u)) & 0xFF
                value_i = nibble & 0xF
                value_q = nibble >> 4
                coef_i[pss, 32 * part + u] = value_i - 16 if value_i & 8 else value_i
                coef_q[pss, 32 * part + u] = value_q - 16 if value_q & 8 else value_q
    return coef_i, coef_q


# correlation
def correlate(x_i, x_q, coef_i, coef_q):
    """CI, CQ for every window start n = 0..len-256 (sample times conj(coefficient))."""
    windows_i = np.lib.stride_tricks.sliding_window_view(np.asarray(x_i, dtype=np.int64), TAPS)
    windows_q = np.lib.stride_tricks.sliding_window_view(np.asarray(x_q, dtype=np.int64), TAPS)
    corr_i = windows_i @ coef_i + windows_q @ coef_q
    corr_q = windows_q @ coef_i - windows_i @ coef_q
    return corr_i, corr_q


def peak_starts(mag, threshold):
    """PSS starts n where M(n) is a peak: M(n) >= threshold, >= M(n-1), > M(n+1)."""
    a = mag[:-2]
    b = mag[1:-1]
    c = mag[2:]
    hits = (b >= threshold) & (b >= a) & (b > c)
    return np.nonzero(hits)[0] + 1


# interpolation (peak to candidate)
def interpolate(n, a, b, c):
    """Returns P16, frac and mag9 for a peak at PSS start n with magnitudes a, b, c."""
    num = abs(c - a)
    den = 2 * b - a - c
    q = (16 * num + den) // (2 * den)
    frac = q if c - a >= 0 else -q
    frac = max(-8, min(7, frac))
    p16 = (n * 16 + frac) % P16_MOD
    mag9 = min(511, b >> 10)
    return p16, frac, mag9


def nearest_instant(p16):
    return ((p16 + 8) >> 4) % INSTANT_MOD


def candidate_class(pss, tdd):
    if pss >= 3:
        return CLASS_NR
    return CLASS_TDD if tdd else CLASS_FDD


def candidate_timing(cand_class, ni, frame_len):
    """Fetch starts, ready instant and deadline instant (absolute instants, not wrapped)."""
    if cand_class == CLASS_FDD:
        starts = [ni - 274]
        ready = ni + 1
        deadline = ni + 750
    elif cand_class == CLASS_TDD:
        start = ni + frame_len // 2 - 824
        starts = [start]
        ready = start + 255
        deadline = start + 1024 - 32
    else:
        starts = [ni + 274, ni + 548, ni + 822]
        ready = ni + 1077
        deadline = ni + 274 + 1024 - 32
    return starts, ready, deadline


# frame offset (identified result to measurement)
def frame_offset(p16, reference16, d0, hf, frame_len):
    d = (p16 - reference16) % P16_MOD
    if d >= NEGATIVE_LIMIT:
        d -= P16_MOD
    dsub = d0 + hf * (frame_len // 2)
    return (d - 16 * dsub) % (16 * frame_len)


def d0_for(cand_class, ssb):
    if cand_class == CLASS_FDD:
        return D0_LTE_FDD
    if cand_class == CLASS_TDD:
        return D0_LTE_TDD
    return D0_NR[ssb]

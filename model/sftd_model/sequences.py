"""Synchronization sequences of LTE and NR, typed in from the standards."""

import numpy as np

# subcarrier layout
LTE_SUBCARRIERS = np.concatenate([np.arange(-31, 0), np.arange(1, 32)])
NR_SUBCARRIERS = np.arange(127) - 64

LTE_PSS_ROOTS = (25, 29, 34)


def m_sequence(taps, initial, length):
    """x(i+L) = sum of x(i+t) for t in taps, mod 2, with x(0..L-1) = initial."""
    order = len(initial)
    x = list(initial)
    while len(x) < length:
        i = len(x) - order
        x.append(sum(x[i + t] for t in taps) % 2)
    return np.array(x[:length], dtype=np.int64)


# 3GPP TS 36.211, section 6.11.1.1
def lte_pss(nid2):
    u = LTE_PSS_ROOTS[nid2]
    n = np.arange(62)
    exponent = np.where(n < 31, u * n * (n + 1), u * (n + 1) * (n + 2))
    return np.exp(-1j * np.pi * exponent / 63)


# 3GPP TS 36.211, section 6.11.2.1
def lte_sss_m0_m1(nid1):
    q_prime = nid1 // 30
    q = (nid1 + q_prime * (q_prime + 1) // 2) // 30
    m_prime = nid1 + q * (q + 1) // 2
    m0 = m_prime % 31
    m1 = (m0 + m_prime // 31 + 1) % 31
    return m0, m1


_LTE_S = 1 - 2 * m_sequence((0, 2), (0, 0, 0, 0, 1), 31)
_LTE_C = 1 - 2 * m_sequence((0, 3), (0, 0, 0, 0, 1), 31)
_LTE_Z = 1 - 2 * m_sequence((0, 1, 2, 4), (0, 0, 0, 0, 1), 31)


def lte_sss(nid1, nid2, subframe):
    """d(0..61) as +-1 for subframe 0 or 5."""
    m0, m1 = lte_sss_m0_m1(nid1)
    n = np.arange(31)
    s0 = _LTE_S[(n + m0) % 31]
    s1 = _LTE_S[(n + m1) % 31]
    c0 = _LTE_C[(n + nid2) % 31]
    c1 = _LTE_C[(n + nid2 + 3) % 31]
    z1_m0 = _LTE_Z[(n + m0 % 8) % 31]
    z1_m1 = _LTE_Z[(n + m1 % 8) % 31]
    d = np.zeros(62, dtype=np.int64)
    if subframe == 0:
        d[0::2] = s0 * c0
        d[1::2] = s1 * c1 * z1_m0
    else:
        d[0::2] = s1 * c0
        d[1::2] = s0 * c1 * z1_m1
    return d


# 3GPP TS 38.211, section 7.4.2.2
_NR_PSS_X = m_sequence((0, 4), (0, 1, 1, 0, 1, 1, 1), 127)


def nr_pss(nid2):
    n = np.arange(127)
    return 1 - 2 * _NR_PSS_X[(n + 43 * nid2) % 127]


# 3GPP TS 38.211, section 7.4.2.3
_NR_SSS_X0 = m_sequence((0, 4), (1, 0, 0, 0, 0, 0, 0), 127)
_NR_SSS_X1 = m_sequence((0, 1), (1, 0, 0, 0, 0, 0, 0), 127)


def nr_sss(nid1, nid2):
    m0 = 15 * (nid1 // 112) + 5 * nid2
    m1 = nid1 % 112
    n = np.arange(127)
    return (1 - 2 * _NR_SSS_X0[(n + m0) % 127]) * (1 - 2 * _NR_SSS_X1[(n + m1) % 127])


# 3GPP TS 38.211, section 5.2.1
GOLD_NC = 1600


def gold(c_init, length):
    x1 = m_sequence((0, 3), (1,) + (0,) * 30, GOLD_NC + length)
    x2 = m_sequence((0, 1, 2, 3), tuple((c_init >> i) & 1 for i in range(31)), GOLD_NC + length)
    return (x1[GOLD_NC:] + x2[GOLD_NC:]) % 2


# 3GPP TS 38.211, section 7.4.1.4.1, L_max = 4
def pbch_dmrs(pci, ibar):
    """r(0..143) unnormalized, real and imaginary parts of +-1."""
    c_init = (2 ** 11 * (ibar + 1) * (pci // 4 + 1) + 2 ** 6 * (ibar + 1) + pci % 4)
    c = gold(c_init, 288)
    return (1 - 2 * c[0::2]) + 1j * (1 - 2 * c[1::2])


# 3GPP TS 38.211, section 7.4.3.1: DMRS resource elements per SSB symbol
def pbch_dmrs_subcarriers(pci):
    """SSB subcarrier k of r(m), per symbol 1, 2, 3, as offsets from the SSB centre."""
    v = pci % 4
    symbol1 = 4 * np.arange(60) + v
    symbol2 = np.concatenate([4 * np.arange(12) + v, 192 + 4 * np.arange(12) + v])
    symbol3 = 4 * np.arange(60) + v
    return [k - 120 for k in (symbol1, symbol2, symbol3)]


def pbch_data_subcarriers(pci):
    v = pci % 4
    full = np.arange(240)
    edges = np.concatenate([np.arange(48), np.arange(192, 240)])
    symbol1 = full[(full % 4) != v]
    symbol2 = edges[(edges % 4) != v]
    return [k - 120 for k in (symbol1, symbol2, symbol1)]

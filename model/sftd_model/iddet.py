"""ID detector searches: LTE SSS, NR SSS and NR PBCH DMRS."""

from functools import lru_cache

import numpy as np

from . import sequences
from .datapath import magnitude
from .fft import subcarrier_bins

LTE_SSS_BINS = subcarrier_bins(sequences.LTE_SUBCARRIERS)
NR_SSS_BINS = subcarrier_bins(sequences.NR_SUBCARRIERS)


@lru_cache(maxsize=None)
def lte_sss_table(nid2):
    """Rows h = 2*N_ID1 + (subframe 5)."""
    return np.array([sequences.lte_sss(h >> 1, nid2, 5 if h & 1 else 0) for h in range(336)])


@lru_cache(maxsize=None)
def nr_sss_table(nid2):
    return np.array([sequences.nr_sss(nid1, nid2) for nid1 in range(336)])


def best_hypothesis(metric):
    """Largest metric, ties to the lowest index."""
    return int(np.argmax(metric))


def lte_sss_search(x_re, x_im, nid2):
    """Returns N_ID1 and the subframe (0 or 5) of the strongest hypothesis."""
    table = lte_sss_table(nid2)
    s_re = table @ x_re[LTE_SSS_BINS]
    s_im = table @ x_im[LTE_SSS_BINS]
    h = best_hypothesis(magnitude(s_re, s_im))
    return h >> 1, 5 if h & 1 else 0


def nr_sss_search(x_re, x_im, nid2):
    table = nr_sss_table(nid2)
    s_re = table @ x_re[NR_SSS_BINS]
    s_im = table @ x_im[NR_SSS_BINS]
    return best_hypothesis(magnitude(s_re, s_im))


def dmrs_search(symbols, pci):
    """symbols: three (X_re, X_im) FFT outputs of SSB symbols 1, 2, 3. Returns ibar."""
    bins = [subcarrier_bins(k) for k in sequences.pbch_dmrs_subcarriers(pci)]
    y_re = np.concatenate([symbols[i][0][bins[i]] for i in range(3)])
    y_im = np.concatenate([symbols[i][1][bins[i]] for i in range(3)])
    metric = []
    for ibar in range(8):
        r = sequences.pbch_dmrs(pci, ibar)
        r_re = r.real.astype(np.int64)
        r_im = r.imag.astype(np.int64)
        s_re = int(np.sum(y_re * r_re + y_im * r_im))
        s_im = int(np.sum(y_im * r_re - y_re * r_im))
        metric.append(int(magnitude(s_re, s_im)))
    return best_hypothesis(np.array(metric))

"""Known values of the reference model, and the planted cells found again."""

import sys
from dataclasses import replace
from pathlib import Path

import numpy as np
import pytest

TESTS = Path(__file__).resolve().parent
sys.path.insert(0, str(TESTS.parent / "model"))
sys.path.insert(0, str(TESTS))

import gen_cases  # noqa: E402
from sftd_model import casefiles, sequences  # noqa: E402
from sftd_model import datapath as dp  # noqa: E402
from sftd_model.fft import fft256  # noqa: E402
from sftd_model.run import MAX_SPAN, MIN_SPAN, ModelError, run  # noqa: E402
from sftd_model.run import frame_ref_cycles, period_starts  # noqa: E402

CASES = sorted(p for p in (TESTS / "cases").iterdir() if (p / "expect.hex").exists())


def test_fft_of_impulse():
    x = np.zeros(256, dtype=np.int64)
    x[0] = 100
    real, imag = fft256(x, np.zeros(256, dtype=np.int64))
    assert (real == 25).all()
    assert (imag == 0).all()


def test_fft_of_delayed_impulse():
    x = np.zeros(256, dtype=np.int64)
    x[1] = 64
    real, imag = fft256(x, np.zeros(256, dtype=np.int64))
    assert [(real[k], imag[k]) for k in (0, 64, 128, 192)] == [(16, 0), (0, -16), (-16, 0), (0, 16)]


def test_lte_sss_m0_m1():
    # 3GPP TS 36.211, table 6.11.2.1-1
    table = {0: (0, 1), 29: (29, 30), 30: (0, 2), 59: (0, 3), 60: (1, 4), 167: (2, 9)}
    for nid1, pair in table.items():
        assert sequences.lte_sss_m0_m1(nid1) == pair


def test_lte_pss_roots_29_and_34_are_conjugate():
    assert np.allclose(sequences.lte_pss(1), np.conj(sequences.lte_pss(2)))


def test_nr_pss_start():
    # d(n) = 1 - 2x(n) for n < 7 with N_ID2 = 0 comes straight from the initial state
    assert list(sequences.nr_pss(0)[:7]) == [1, -1, -1, 1, -1, -1, -1]


def lfsr_gold(c_init, length):
    x1 = 1
    x2 = c_init
    bits = []
    for n in range(1600 + length):
        if n >= 1600:
            bits.append((x1 ^ x2) & 1)
        x1 = (x1 >> 1) | ((((x1 >> 3) ^ x1) & 1) << 30)
        x2 = (x2 >> 1) | ((((x2 >> 3) ^ (x2 >> 2) ^ (x2 >> 1) ^ x2) & 1) << 30)
    return bits


@pytest.mark.parametrize("c_init", [0, 2 ** 11 + 2 ** 6, 0x5A5A5A5])
def test_gold_sequence_start(c_init):
    assert list(sequences.gold(c_init, 64)) == lfsr_gold(c_init, 64)


def test_coefficient_words_round_trip():
    coef = [dp.quantize_coefficients(p) for p in range(dp.NUM_PSS)]
    words = dp.coefficient_words([c[0] for c in coef], [c[1] for c in coef])
    coef_i, coef_q = dp.unpack_coefficient_words(words + [0] * 16)
    for pss in range(dp.NUM_PSS):
        assert (coef_i[pss] == coef[pss][0]).all()
        assert (coef_q[pss] == coef[pss][1]).all()
        assert max(np.abs(coef[pss][0]).max(), np.abs(coef[pss][1]).max()) == 7


def test_scaling_rounds_and_saturates():
    assert list(dp.scale([2047, -2048, -9, 8, 7, -129], 4)) == [127, -128, -1, 1, 0, -8]
    assert list(dp.scale([100, 200, -129], 0)) == [100, 127, -128]


def test_interpolation():
    assert dp.interpolate(1000, 100, 200, 150) == (16003, 3, 0)
    assert dp.interpolate(1000, 150, 200, 100) == (15997, -3, 0)
    assert dp.interpolate(1000, 0, 200, 199)[1] == 7


def test_frame_offset_before_reference():
    assert dp.frame_offset(1600, 3205, 1664, 1, 2400) == 29371
    assert dp.frame_offset(1600, 3205, 1664, 0, 2400) == 10171


def test_planted_cells_found(tmp_path):
    case = next(c for c in gen_cases.plans() if c.name == "two_streams")
    result = gen_cases.build(case, tmp_path, verbose=False)
    reported = {(r.candidate.peak.stream, r.candidate.measurement.rat, r.candidate.measurement.pci)
                for r in result.reports}
    planted = {(c.stream, int(c.kind == "nr"), c.pci) for c in case.cells}
    assert reported == planted


def test_late_pbch_fetch_depends_on_the_schedule(tmp_path):
    # without its wide gaps the last-started job of nr_ssb may end its first PBCH fetch too late
    case = next(c for c in gen_cases.plans() if c.name == "nr_ssb")
    with pytest.raises(ModelError, match="symbol at 2983 after instant 4007 overwrites it"):
        gen_cases.build(replace(case, wide_gaps=()), tmp_path, verbose=False)


@pytest.mark.parametrize("case_dir", CASES, ids=[p.name for p in CASES])
def test_case_files_match_model(case_dir):
    result = run(casefiles.read_setup(case_dir / "setup.hex"), casefiles.read_stim(case_dir / "stim.hex"),
                 casefiles.read_gaps(case_dir / "gaps.hex"), casefiles.read_refs(case_dir / "refs.hex"))
    assert [(r.mask, r.word) for r in result.reports] == casefiles.read_expect(case_dir / "expect.hex")


# frame_ref pulses that meet a period sweep
def test_pulse_within_a_sweep_is_absorbed():
    assert period_starts([1000, 1001, 1006, 1100, 1000 + MIN_SPAN - 1]) == [1000]


def test_pulse_after_the_longest_sweep_starts_a_period():
    pulses = [1000, 1000 + MAX_SPAN, 2000 + MAX_SPAN + 24]
    assert period_starts(pulses) == pulses


@pytest.mark.parametrize("spacing", [MIN_SPAN, MAX_SPAN - 1])
def test_pulse_between_the_spans_depends_on_the_schedule(spacing):
    with pytest.raises(ModelError, match="depends on the schedule"):
        period_starts([1000, 1000 + spacing])


def test_absorbed_pulse_does_not_extend_the_sweep():
    with pytest.raises(ModelError, match="600 cycles after the period start at 0"):
        period_starts([0, 400, 600])


def test_wide_pulse_is_stamped_at_every_cycle():
    cycles = np.arange(10) * 351
    assert frame_ref_cycles([(2, 349, 3), (4, 10)], cycles) == [(1051, 2, 349), (1052, 2, 350), (1053, 3, 0),
                                                                 (1414, 4, 10)]


def test_pulse_between_the_spans_stops_the_run():
    case_dir = TESTS / "cases" / "frame_ref"
    gaps = casefiles.read_gaps(case_dir / "gaps.hex")
    with pytest.raises(ModelError, match="600 cycles after the period start"):
        run(casefiles.read_setup(case_dir / "setup.hex"), casefiles.read_stim(case_dir / "stim.hex"), gaps,
            [(4, 0), (4 + 600 // gaps[4], 600 % gaps[4])])


FRAME_REF_PATTERNS = sorted(p.parent for p in (TESTS / "cases").glob("**/frame_ref/*/expect.hex"))


@pytest.mark.parametrize("pattern_dir", FRAME_REF_PATTERNS,
                         ids=[str(p.relative_to(TESTS / "cases")) for p in FRAME_REF_PATTERNS])
def test_frame_ref_patterns_match_model(pattern_dir):
    case_dir = pattern_dir.parent
    result = run(casefiles.read_setup(case_dir / "setup.hex"), casefiles.read_stim(case_dir / "stim.hex"),
                 casefiles.read_gaps(case_dir / "gaps.hex"), casefiles.read_pulses(pattern_dir / "pulses.hex"))
    assert [(r.mask, r.word) for r in result.reports] == casefiles.read_expect(pattern_dir / "expect.hex")

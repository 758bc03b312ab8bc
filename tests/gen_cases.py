#!/usr/bin/env python3
"""Writes the testbench cases in tests/cases/ from planted LTE and NR cells."""

import argparse
import shutil
from fractions import Fraction
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

REPO = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPO / "model"))

from sftd_model import casefiles, sequences  # noqa: E402
from sftd_model import datapath as dp  # noqa: E402
from sftd_model import registers as reg  # noqa: E402
from sftd_model.run import run  # noqa: E402
from sftd_model.tracker import CELL_TABLE, REPORT_FIELDS, describe_report, field_mask  # noqa: E402

CASES_DIR = REPO / "tests" / "cases"
# Speed grades: the core clock in MHz, and where each grade's case set lies. Samples come at 3.84 Msps,
# so a real-time strobe comes every clock / 3.84 MHz cycles.
GRADES = {"1350": CASES_DIR, "1500": CASES_DIR / "1500"}
SAMPLE_RATE_MHZ = Fraction(384, 100)
SYMBOL = 256
CP = 18


@dataclass
class Cell:
    stream: int
    kind: str
    pci: int
    start: float
    amplitude: float
    phase: float = 0.0
    ssbs: tuple = ((0, 0),)
    every_other_frame: bool = False
    swap_sss: bool = False
    sss: str = "planted"
    pbch: str = "planted"


@dataclass
class Case:
    name: str
    seed: int
    instants: int
    frame_len: int
    cells: list
    first_ref: int
    ref_phase: int
    gaps: str = "fixed"
    clock_mhz: int = 1350
    shift: tuple = (4, 4, 4, 4)
    noise: tuple = (5.0, 5.0, 5.0, 5.0)
    impulses: tuple = ()
    vote: tuple = (16, 1)
    phase_scale: int = 5243
    preload: list = field(default_factory=list)
    preload_from: object = None
    threshold_at_weakest: bool = False
    ref_burst: int = 1
    wide_gaps: tuple = ()
    first_report: tuple = None


# OFDM synthesis
def symbol_samples(subcarriers, values, delay):
    """CP plus 256 useful samples of one symbol, delayed by a fraction of a sample."""
    spectrum = np.zeros(SYMBOL, dtype=complex)
    spectrum[np.asarray(subcarriers) % SYMBOL] = values * np.exp(-2j * np.pi * np.asarray(subcarriers)
                                                                * delay / SYMBOL)
    useful = np.fft.ifft(spectrum) * SYMBOL
    return np.concatenate([useful[-CP:], useful])


def add_symbol(signal, useful_start, subcarriers, values):
    whole = int(np.floor(useful_start))
    waveform = symbol_samples(subcarriers, values, useful_start - whole)
    first = whole - CP
    low = max(first, 0)
    high = min(first + len(waveform), len(signal))
    if low < high:
        signal[low:high] += waveform[low - first:high - first]


def frame_starts(cell, frame_len, instants):
    first_frame = int(np.floor(-cell.start / frame_len)) - 2
    last_frame = int(np.ceil((instants - cell.start) / frame_len)) + 1
    for frame in range(first_frame, last_frame + 1):
        if not (cell.every_other_frame and frame % 2):
            yield cell.start + frame * frame_len


def replace_content(values, mode, rng):
    """A symbol's values as planted, with the second half negated, as random signs of the same power, or
    left out (None)."""
    if mode == "planted":
        return values
    if mode == "split":
        half = len(values) // 2
        return np.concatenate([values[:half], -values[half:]])
    if mode == "random":
        signs = 1 - 2 * rng.integers(0, 2, (2, len(values)))
        return (signs[0] + 1j * signs[1]) * np.abs(values) / np.sqrt(2)
    return None


def cell_symbols(cell, frame_len, instants, rng):
    """(useful start, subcarriers, values) of every symbol that the cell sends inside the run.

    A cell whose SSS or PBCH is 'random' or 'none' sends random signs there, or nothing, so that the
    identification rests on noise and depends on every bit of the spectrum and of the search. A 'split' SSS
    matches its own identity in the first half of the terms and cancels it in the second, so only a search
    that compares the whole sums misses that identity.
    """
    half = frame_len // 2
    nid1, nid2 = divmod(cell.pci, 3)
    symbols = []
    for frame_start in frame_starts(cell, frame_len, instants):
        if cell.kind in ("fdd", "tdd"):
            pss_d0, sss_back = (dp.D0_LTE_FDD, 274) if cell.kind == "fdd" else (dp.D0_LTE_TDD, 824)
            for hf in range(2):
                pss_at = frame_start + pss_d0 + hf * half
                subframe = 5 if hf ^ cell.swap_sss else 0
                symbols.append((pss_at, sequences.LTE_SUBCARRIERS, sequences.lte_pss(nid2)))
                sss = replace_content(sequences.lte_sss(nid1, nid2, subframe), cell.sss, rng)
                if sss is not None:
                    symbols.append((pss_at - sss_back, sequences.LTE_SUBCARRIERS, sss))
        else:
            dmrs_k = sequences.pbch_dmrs_subcarriers(cell.pci)
            data_k = sequences.pbch_data_subcarriers(cell.pci)
            for ssb, hf in cell.ssbs:
                pss_at = frame_start + dp.D0_NR[ssb] + hf * half
                dmrs = sequences.pbch_dmrs(cell.pci, ssb + 4 * hf) / np.sqrt(2)
                parts = (dmrs[:60], dmrs[60:84], dmrs[84:])
                symbols.append((pss_at, sequences.NR_SUBCARRIERS, sequences.nr_pss(nid2)))
                sss = replace_content(sequences.nr_sss(nid1, nid2), cell.sss, rng)
                if sss is not None:
                    symbols.append((pss_at + 548, sequences.NR_SUBCARRIERS, sss))
                for number, symbol_at in ((0, pss_at + 274), (1, pss_at + 548), (2, pss_at + 822)):
                    data = ((1 - 2 * rng.integers(0, 2, len(data_k[number])))
                            + 1j * (1 - 2 * rng.integers(0, 2, len(data_k[number])))) / np.sqrt(2)
                    dmrs = replace_content(parts[number], cell.pbch, rng)
                    if dmrs is not None:
                        symbols.append((symbol_at, np.concatenate([dmrs_k[number], data_k[number]]),
                                        np.concatenate([dmrs, data])))
    return [s for s in symbols if -SYMBOL <= s[0] < instants + CP]


def pss_starts(cell, frame_len, instants):
    """Useful start of every PSS that the cell sends inside the run."""
    half = frame_len // 2
    starts = []
    for frame_start in frame_starts(cell, frame_len, instants):
        if cell.kind in ("fdd", "tdd"):
            d0 = dp.D0_LTE_FDD if cell.kind == "fdd" else dp.D0_LTE_TDD
            starts += [frame_start + d0 + hf * half for hf in range(2)]
        else:
            starts += [frame_start + dp.D0_NR[ssb] + hf * half for ssb, hf in cell.ssbs]
    return sorted(s for s in starts if 0 <= s < instants)


def synthesize(case, rng):
    samples = np.zeros((case.instants, 4, 2), dtype=np.int64)
    for stream in range(4):
        signal = np.zeros(case.instants, dtype=complex)
        for cell in case.cells:
            if cell.stream != stream:
                continue
            gain = cell.amplitude * np.exp(1j * cell.phase)
            for start, subcarriers, values in cell_symbols(cell, case.frame_len, case.instants, rng):
                add_symbol(signal, start, subcarriers, gain * values)
        sigma = case.noise[stream]
        signal += sigma * (rng.standard_normal(case.instants) + 1j * rng.standard_normal(case.instants))
        for impulse_stream, instant, value in case.impulses:
            if impulse_stream == stream:
                signal[instant] = value
        quantized = np.clip(np.rint(np.stack([signal.real, signal.imag], axis=1)), -2048, 2047)
        samples[:, stream, :] = quantized.astype(np.int64)
    return samples


# strobes and frame reference
def real_time_gap(clock_mhz):
    """Cycles between real-time strobes at a core clock in MHz."""
    return Fraction(clock_mhz) / SAMPLE_RATE_MHZ


def make_gaps(case, rng):
    if case.gaps == "workload":
        # real time: whole cycles that add up to clock / 3.84 MHz an instant on average (351 and 352 at
        # 1.35 GHz, 390 and 391 at 1.5 GHz)
        real_time = real_time_gap(case.clock_mhz)
        whole = int(real_time)
        step = real_time - whole
        index = np.arange(case.instants)
        gaps = list(whole + ((index + 1) * step.numerator // step.denominator
                             - index * step.numerator // step.denominator))
    elif case.gaps == "jitter":
        gaps = list(rng.integers(200, 208, case.instants))
    else:
        gaps = [200] * case.instants
    for first, last, gap in case.wide_gaps:
        gaps[first:last + 1] = [gap] * (last + 1 - first)
    return gaps


def make_refs(case):
    # A sweep of the table takes 512 cycles, and a pulse that comes while one is still pending is merged
    # with it, so the pulses of a burst come four instants apart.
    refs = [(case.first_ref + 4 * k, case.ref_phase) for k in range(case.ref_burst)]
    instant = refs[-1][0] + case.frame_len
    while instant < case.instants:
        refs.append((instant, case.ref_phase))
        instant += case.frame_len
    return refs


# APB setup
def coefficient_writes():
    coef = [dp.quantize_coefficients(p) for p in range(dp.NUM_PSS)]
    words = dp.coefficient_words([c[0] for c in coef], [c[1] for c in coef])
    writes = []
    for address, word in enumerate(words):
        for part in range(8):
            writes.append((reg.COEF_DATA + 4 * part, (word >> (32 * part)) & 0xFFFFFFFF))
        writes.append((reg.COEF_LOAD, address))
    return writes


def setup_writes(case, threshold):
    writes = [(reg.FRAME_LEN, case.frame_len)]
    if case.phase_scale != reg.Config().phase_scale:
        writes.append((reg.PHASE_SCALE, case.phase_scale))
    writes.append((reg.THRESHOLD, threshold))
    writes.append((reg.VOTE, case.vote[0] | (case.vote[1] << 8)))
    for stream in range(4):
        tdd = int(any(c.stream == stream and c.kind == "tdd" for c in case.cells))
        writes.append((reg.STREAM_CFG + 4 * stream, case.shift[stream] | (tdd << 4)))
    writes += coefficient_writes()
    # TABLE_DATA keeps its value, so it is written only where it changes
    data_lo = data_hi = None
    for macro, row, data in case.preload:
        writes.append((reg.TABLE_SEL, (macro << 8) | row))
        if data & 0xFFFFFFFF != data_lo:
            data_lo = data & 0xFFFFFFFF
            writes.append((reg.TABLE_DATA_LO, data_lo))
        if data >> 32 != data_hi:
            data_hi = data >> 32
            writes.append((reg.TABLE_DATA_HI, data_hi))
        writes.append((reg.TABLE_CMD, 1))
    writes.append((reg.CTRL, 3))
    return writes


def pick_threshold(case, samples):
    """Midway (geometric) between the weakest planted PSS peak and the strongest other local maximum, or
    exactly at the weakest planted peak that comes after the first frame reference."""
    coef = [dp.quantize_coefficients(p) for p in range(dp.NUM_PSS)]
    weakest = None
    weakest_counted = None
    strongest_other = 0
    for stream in range(4):
        x_i = dp.scale(samples[:, stream, 0], case.shift[stream])
        x_q = dp.scale(samples[:, stream, 1], case.shift[stream])
        for pss in range(dp.NUM_PSS):
            mag = dp.magnitude(*dp.correlate(x_i, x_q, coef[pss][0], coef[pss][1]))
            planted = np.zeros(len(mag), dtype=bool)
            for cell in case.cells:
                if cell.stream != stream or planted_pss(cell) != pss:
                    continue
                for start in pss_starts(cell, case.frame_len, case.instants):
                    position = int(round(start))
                    if position + 257 >= case.instants or position < 2:
                        continue
                    peak = int(mag[position - 2:position + 3].max())
                    weakest = peak if weakest is None else min(weakest, peak)
                    if position + 256 > case.first_ref:
                        weakest_counted = peak if weakest_counted is None else min(weakest_counted, peak)
                    planted[position - 2:position + 3] = True
            other = np.where(planted, 0, mag)
            strongest_other = max(strongest_other, int(other.max()))
    if case.threshold_at_weakest:
        return weakest_counted, weakest_counted, strongest_other, weakest_counted / strongest_other
    threshold = int(np.sqrt(weakest * strongest_other))
    margin = weakest / strongest_other
    return threshold, weakest, strongest_other, margin


def planted_pss(cell):
    return cell.pci % 3 if cell.kind in ("fdd", "tdd") else 3 + cell.pci % 3


# expected results against the planted cells
def planted_cell(case, peak):
    """The cell whose PSS lies nearest the peak on its stream and PSS index."""
    cells = [c for c in case.cells if c.stream == peak.stream and planted_pss(c) == peak.pss]
    return min(cells, key=lambda c: min(abs(s - peak.n) for s in pss_starts(c, case.frame_len, case.instants)))


def check_against_plan(case, result, gaps):
    """Every peak identified as its planted cell, at its planted timing within 3/4 sample."""
    modulus = 16 * case.frame_len
    found = {}
    for candidate in result.candidates:
        peak = candidate.peak
        cell = planted_cell(case, peak)
        if candidate.measurement is None:
            raise SystemExit(f"{case.name}: the PSS of cell {cell.pci} at {peak.n} gives no measurement")
        identified = candidate.result
        expected_rat = 0 if cell.kind in ("fdd", "tdd") else 1
        if cell.sss != "planted" or cell.pbch != "planted":
            if identified["rat"] != expected_rat or (cell.sss == "planted" and identified["pci"] != cell.pci):
                raise SystemExit(f"{case.name}: cell {cell.pci} on stream {cell.stream} identified as "
                                 f"{identified}")
            found.setdefault((cell.stream, cell.pci), []).append(
                f"identified as pci {identified['pci']} ssb {identified['ssb']} hf {identified['hf']}")
            continue
        if (identified["rat"], identified["pci"]) != (expected_rat, cell.pci):
            raise SystemExit(f"{case.name}: cell {cell.pci} on stream {cell.stream} identified as "
                             f"{identified}")
        if expected_rat == 1:
            ssb_hf = min(cell.ssbs, key=lambda s: abs((cell.start + dp.D0_NR[s[0]] + s[1]
                                                       * case.frame_len / 2 - peak.n)
                                                      % case.frame_len))
            if (identified["ssb"], identified["hf"]) != ssb_hf:
                raise SystemExit(f"{case.name}: SSB of cell {cell.pci} identified as {identified}")

        ref_index = max(i for i, c in enumerate(result.ref_cycles) if c <= candidate.window[0])
        ref_instant, ref_phase = result.ref_stamps[ref_index]
        ref_time = ref_instant + ref_phase / gaps[ref_instant]
        planted_offset = 16 * ((cell.start - ref_time) % case.frame_len)
        if cell.swap_sss:
            planted_offset += modulus // 2
        error = (candidate.measurement.offset - planted_offset + modulus // 2) % modulus - modulus // 2
        if abs(error) > 12:
            raise SystemExit(f"{case.name}: offset of cell {cell.pci} is {error / 16:.2f} samples off")
        found.setdefault((cell.stream, cell.pci), []).append(round(float(error) / 16, 2))
    return found


def expected_occurrences(case, refs):
    count = 0
    for cell in case.cells:
        for start in pss_starts(cell, case.frame_len, case.instants):
            sweep = int(round(start)) + 256
            if refs[0][0] < sweep < case.instants:
                count += 1
    return count


def check_first_report(case, result):
    """The first report has the planned row and votes, and the schedule leaves neither to chance."""
    if not result.reports:
        raise SystemExit(f"{case.name}: no report")
    first = result.reports[0]
    for name, planned in zip(("row", "votes"), case.first_report):
        bits = field_mask(name)
        if first.mask & bits != bits:
            raise SystemExit(f"{case.name}: the {name} of the first report depends on the schedule")
        value = (first.word & bits) >> REPORT_FIELDS[name][0]
        if value != planned:
            raise SystemExit(f"{case.name}: the first report has {name} {value}, planned {planned}")


def build(case, out_dir, verbose=True):
    rng = np.random.default_rng(case.seed)
    samples = synthesize(case, rng)
    gaps = make_gaps(case, rng)
    refs = make_refs(case)
    threshold, weakest, other, margin = pick_threshold(case, samples)
    if margin < 1.5:
        raise SystemExit(f"{case.name}: weakest PSS peak {weakest} is too close to {other}")

    case_dir = out_dir / case.name
    case_dir.mkdir(parents=True, exist_ok=True)
    if case.preload_from is not None:
        first_pass = run(setup_writes(case, threshold), samples, gaps, refs)
        case.preload = case.preload_from(case, first_pass)
    writes = setup_writes(case, threshold)
    casefiles.write_setup(case_dir / "setup.hex", writes)
    casefiles.write_stim(case_dir / "stim.hex", samples)
    casefiles.write_gaps(case_dir / "gaps.hex", gaps)
    casefiles.write_refs(case_dir / "refs.hex", refs)

    result = run(casefiles.read_setup(case_dir / "setup.hex"), casefiles.read_stim(case_dir / "stim.hex"),
                 casefiles.read_gaps(case_dir / "gaps.hex"), casefiles.read_refs(case_dir / "refs.hex"))
    planned = expected_occurrences(case, refs)
    if len(result.peaks) != planned:
        raise SystemExit(f"{case.name}: {len(result.peaks)} peaks for {planned} planted PSS")
    errors = check_against_plan(case, result, gaps)
    if case.first_report is not None:
        check_first_report(case, result)
    entries = [(r.mask, r.word) for r in result.reports]
    casefiles.write_expect(case_dir / "expect.hex", entries)

    cycles = int(result.strobe_cycles[-1]) + gaps[-1]
    if verbose:
        print(f"{case.name}: {case.instants} instants, {cycles} cycles, threshold {threshold:#x} "
              f"(peak {weakest}, other {other}), {len(result.peaks)} peaks, {len(entries)} reports, "
              f"last report by cycle {result.last_activity}")
        for key, values in errors.items():
            errors_in_samples = [v for v in values if not isinstance(v, str)]
            if errors_in_samples:
                print(f"  stream {key[0]} pci {key[1]}: offset error in samples {errors_in_samples}")
            for value in values:
                if isinstance(value, str):
                    print(f"  stream {key[0]} pci {key[1]}: {value}")
        for entry in result.reports:
            low, high = entry.candidate.window
            print(f"  {describe_report(entry.word, entry.mask)}  (cycles {low}..{high})")
    return result


# frame_ref patterns: the pulses as (cycles after the first, width), the periods that they start, and where the
# last high cycle falls. Every pattern but one ends in the first cycle of ref_frac 8 after the strobe of
# FRAME_REF_INSTANT, so a stamp at any earlier cycle moves the offset. The three-cycle pulse ends on the next
# strobe instead, which it shares.
FRAME_REF_INSTANT = 4
FRAME_REF_PATTERNS = {
    "single": (((0, 1),), 1, "step"),
    "wide2": (((0, 2),), 1, "step"),
    "wide3": (((0, 3),), 1, "strobe"),
    "close": (((0, 1), (6, 1)), 1, "step"),
    "sweep100": (((0, 1), (100, 1)), 1, "step"),
    "sweep400": (((0, 1), (400, 1)), 1, "step"),
    "after": (((0, 1), (1024, 1)), 2, "step"),
}


def frame_ref_case(grade):
    """One LTE cell on real-time strobes at the grade's clock, as early as its SSS allows, so that its one
    measurement lands in the period that the frame_ref pattern leaves."""
    clock_mhz = int(grade)
    frame = 2400
    return Case(
        "frame_ref", seed=20, instants=680, frame_len=frame, first_ref=FRAME_REF_INSTANT, ref_phase=0,
        gaps="workload", clock_mhz=clock_mhz, phase_scale=round(Fraction(1 << 20) / real_time_gap(clock_mhz)),
        cells=[lte_cell(frame, 0, "fdd", 3 * 29 + 1, 290.4375, 0, 70, 0.5)])


def frame_ref_pulses(pattern, gaps, phase_scale):
    """(instant, phase, width) of each pulse of a pattern."""
    pulses, _, end = FRAME_REF_PATTERNS[pattern]
    cycles = np.concatenate([[0], np.cumsum(gaps)])
    if end == "strobe":
        last = int(cycles[FRAME_REF_INSTANT + 1])
    else:
        first_phase_of_8 = -(-(8 << 16) // phase_scale)
        last = int(cycles[FRAME_REF_INSTANT]) + first_phase_of_8
    first = last - max(after + width - 1 for after, width in pulses)
    placed = []
    for after, width in pulses:
        start = first + after
        instant = int(np.searchsorted(cycles, start, side="right")) - 1
        placed.append((instant, start - int(cycles[instant]), width))
    return placed


def build_frame_ref(grade, out_dir, verbose=True):
    """The frame_ref bench's stimulus, and each pattern's pulses and report."""
    case = frame_ref_case(grade)
    rng = np.random.default_rng(case.seed)
    samples = synthesize(case, rng)
    gaps = make_gaps(case, rng)
    threshold, weakest, other, margin = pick_threshold(case, samples)
    if margin < 1.5:
        raise SystemExit(f"{case.name}: weakest PSS peak {weakest} is too close to {other}")

    case_dir = out_dir / case.name
    case_dir.mkdir(parents=True, exist_ok=True)
    casefiles.write_setup(case_dir / "setup.hex", setup_writes(case, threshold))
    casefiles.write_stim(case_dir / "stim.hex", samples)
    casefiles.write_gaps(case_dir / "gaps.hex", gaps)
    writes = casefiles.read_setup(case_dir / "setup.hex")
    samples = casefiles.read_stim(case_dir / "stim.hex")
    gaps = casefiles.read_gaps(case_dir / "gaps.hex")
    if verbose:
        print(f"{case.name}: {case.instants} instants, {sum(gaps)} cycles, threshold {threshold:#x} "
              f"(peak {weakest}, other {other})")

    for pattern, (_, periods, _) in FRAME_REF_PATTERNS.items():
        pulses = frame_ref_pulses(pattern, gaps, case.phase_scale)
        pattern_dir = case_dir / pattern
        pattern_dir.mkdir(exist_ok=True)
        casefiles.write_pulses(pattern_dir / "pulses.hex", pulses)
        pulses = casefiles.read_pulses(pattern_dir / "pulses.hex")

        result = run(writes, samples, gaps, pulses)
        if len(result.period_cycles) != periods:
            raise SystemExit(f"{case.name}/{pattern}: {len(result.period_cycles)} periods, planned {periods}")
        if len(result.reports) != 1:
            raise SystemExit(f"{case.name}/{pattern}: {len(result.reports)} reports, planned 1")
        check_against_plan(case, result, gaps)
        report = result.reports[0]
        for name in ("row", "period", "votes", "quality"):
            bits = field_mask(name)
            if report.mask & bits != bits:
                raise SystemExit(f"{case.name}/{pattern}: the {name} of the report depends on the schedule")
        casefiles.write_expect(pattern_dir / "expect.hex", [(report.mask, report.word)])
        if verbose:
            low, high = report.candidate.window
            print(f"  {pattern}: pulses {pulses}, stamped at {result.ref_stamps[-1]}, "
                  f"{describe_report(report.word, report.mask)}  (cycles {low}..{high})")


def copy_case(source, target, out_dir):
    target_dir = out_dir / target
    target_dir.mkdir(parents=True, exist_ok=True)
    for path in (out_dir / source).iterdir():
        shutil.copyfile(path, target_dir / path.name)


# case plans
def lte_cell(frame_len, stream, kind, pci, pss_at, hf, amplitude, phase, swap_sss=False, sss="planted"):
    d0 = dp.D0_LTE_FDD if kind == "fdd" else dp.D0_LTE_TDD
    return Cell(stream, kind, pci, pss_at - d0 - hf * frame_len // 2, amplitude, phase,
                swap_sss=swap_sss, sss=sss)


def nr_cell(frame_len, stream, pci, pss_at, ssb, hf, amplitude, phase, every_other_frame=False, sss="planted",
            pbch="planted"):
    return Cell(stream, "nr", pci, pss_at - dp.D0_NR[ssb] - hf * frame_len // 2, amplitude, phase,
                ssbs=((ssb, hf),), every_other_frame=every_other_frame, sss=sss, pbch=pbch)


def plans(grade="1350"):
    """The cases of one speed grade. Only the workload plays real-time strobes: at the grade's clock, with
    PHASE_SCALE = round(2^20 / gap) and the frame reference half an instant after its strobe. The other
    cases play strobes 200 to 208 cycles apart, the fastest that the search allows, at either grade."""
    cases = []
    clock_mhz = int(grade)
    real_time = real_time_gap(clock_mhz)
    workload_phase_scale = round(Fraction(1 << 20) / real_time)
    workload_ref_phase = round(Fraction(176) * real_time / real_time_gap(1350))

    frame = 2400
    cases.append(Case(
        "lte_fdd", seed=11, instants=2200, frame_len=frame, first_ref=900, ref_phase=57,
        cells=[lte_cell(frame, 0, "fdd", 3 * 17 + 0, 320.0, 0, 70, 0.3),
               lte_cell(frame, 1, "fdd", 3 * 101 + 1, 470.25, 1, 62, 2.1),
               lte_cell(frame, 2, "fdd", 3 * 150 + 2, 640.5625, 0, 30, -1.0),
               lte_cell(frame, 3, "fdd", 3 * 57 + 1, 800.4375, 1, 66, 1.9),
               lte_cell(frame, 0, "fdd", 3 * 64 + 2, 1000.1875, 0, 70, -0.6, sss="split")],
        shift=(4, 4, 3, 4), noise=(5.0, 5.0, 5.0, 6.0), threshold_at_weakest=True))

    cases.append(Case(
        "lte_tdd", seed=12, instants=1450, frame_len=frame, first_ref=300, ref_phase=143,
        gaps="jitter",
        cells=[lte_cell(frame, 0, "tdd", 3 * 12 + 0, 350.75, 0, 70, 1.0),
               lte_cell(frame, 1, "tdd", 3 * 77 + 2, 520.125, 1, 60, -2.5),
               lte_cell(frame, 2, "fdd", 3 * 33 + 1, 430.375, 1, 65, 0.7),
               lte_cell(frame, 3, "tdd", 3 * 160 + 1, 700.9375, 0, 80, 2.9)]))

    # NR 751, 240 and 401 come within 55 instants, so the job of 401 waits for the other two and starts about
    # 5,400 cycles before its deadline. Its first PBCH fetch then ends after the deadline, and the wide gaps
    # from there let it end before instant 4007 overwrites the PBCH.
    cases.append(Case(
        "nr_ssb", seed=13, instants=4035, frame_len=frame, first_ref=300, ref_phase=0,
        cells=[nr_cell(frame, 0, 3 * 45 + 0, 330.0, 0, 0, 50, 0.4, every_other_frame=True),
               nr_cell(frame, 1, 3 * 111 + 1, 630.3125, 2, 1, 45, -1.9, every_other_frame=True),
               nr_cell(frame, 2, 3 * 300 + 2, 930.6875, 3, 0, 55, 2.6, every_other_frame=True),
               nr_cell(frame, 3, 3 * 7 + 1, 1230.5, 1, 1, 48, -0.3, every_other_frame=True),
               nr_cell(frame, 0, 3 * 200 + 0, 1530.25, 2, 0, 50, 1.1, every_other_frame=True, sss="random"),
               nr_cell(frame, 2, 3 * 17 + 2, 1830.75, 1, 1, 50, -2.0, every_other_frame=True, pbch="none"),
               nr_cell(frame, 1, 3 * 250 + 1, 2655.0, 1, 0, 50, 0.9, every_other_frame=True),
               nr_cell(frame, 3, 3 * 80 + 0, 2680.375, 3, 1, 50, -1.2, every_other_frame=True),
               nr_cell(frame, 0, 3 * 133 + 2, 2709.125, 0, 1, 50, 2.2, every_other_frame=True),
               nr_cell(frame, 2, 3 * 301 + 1, 2950.5, 2, 0, 50, -0.5, every_other_frame=True)],
        wide_gaps=((3963, 4015, 500),)))

    cases.append(Case(
        "two_streams", seed=14, instants=1500, frame_len=frame, first_ref=300, ref_phase=199,
        cells=[nr_cell(frame, 0, 3 * 123 + 2, 400.4375, 1, 0, 50, 1.3),
               lte_cell(frame, 1, "fdd", 3 * 88 + 0, 600.8125, 0, 70, -0.8)],
        shift=(4, 4, 0, 1), noise=(5.0, 5.0, 3.0, 6.0),
        impulses=((2, 700, 2047 + 2047j), (2, 701, -2048 - 2048j), (2, 905, 150 - 129j),
                  (3, 812, -2048 + 2047j), (3, 1013, 255 - 257j))))

    cases.append(Case(
        "alias_vote", seed=15, instants=2760, frame_len=frame, first_ref=250, ref_phase=100,
        cells=[lte_cell(frame, 0, "fdd", 3 * 40 + 1, 300.375, 0, 70, 0.9, swap_sss=True),
               nr_cell(frame, 1, 3 * 66 + 0, 500.625, 0, 0, 50, -2.2),
               nr_cell(frame, 2, 3 * 160 + 2, 1650.1875, 2, 0, 52, 1.7, every_other_frame=True)],
        preload_from=alias_vote_preload))

    cases.append(Case(
        "apb_coef", seed=16, instants=1960, frame_len=frame, first_ref=300, ref_phase=31, ref_burst=12,
        gaps="jitter",
        cells=[lte_cell(frame, 0, "fdd", 3 * 3 + 0, 320.6875, 1, 66, -0.4),
               lte_cell(frame, 1, "fdd", 3 * 140 + 1, 400.0625, 0, 72, 2.2),
               nr_cell(frame, 2, 3 * 99 + 2, 850.5, 3, 1, 52, 1.1)],
        preload_from=apb_coef_preload))

    cases.append(Case(
        "workload", seed=17, instants=1450, frame_len=frame, first_ref=280, ref_phase=workload_ref_phase,
        gaps="workload", clock_mhz=clock_mhz, phase_scale=workload_phase_scale, shift=(4, 4, 3, 4),
        cells=[lte_cell(frame, 0, "fdd", 3 * 5 + 2, 300.5, 0, 70, 0.2),
               nr_cell(frame, 1, 3 * 299 + 0, 330.1875, 0, 1, 50, -1.4),
               lte_cell(frame, 2, "tdd", 3 * 140 + 1, 420.8125, 1, 36, 2.4),
               lte_cell(frame, 3, "fdd", 3 * 60 + 1, 310.25, 0, 65, -2.8),
               lte_cell(frame, 3, "fdd", 3 * 41 + 2, 700.5625, 1, 60, 0.6)],
        preload_from=None if grade == "1350" else workload_preload))

    cases.append(Case(
        "reset_core", seed=18, instants=1300, frame_len=frame, first_ref=290, ref_phase=77,
        gaps="jitter",
        cells=[lte_cell(frame, 0, "fdd", 3 * 9 + 0, 320.5, 1, 68, 1.5),
               nr_cell(frame, 1, 3 * 50 + 1, 150.25, 0, 0, 50, -0.6),
               lte_cell(frame, 2, "fdd", 3 * 130 + 2, 700.75, 0, 70, -2.0)]))

    # One cell takes row 0 and is measured in periods 1 and 2, one frame apart, so that its row holds two
    # matching slots when the core is reset after its first report. With vote_min at 2 that report comes
    # from the period 2 measurement, and after the reset the replay must give exactly the same report.
    cases.append(Case(
        "reset_row0", seed=19, instants=2520, frame_len=frame, first_ref=20, ref_phase=61,
        gaps="jitter", vote=(16, 2), first_report=(0, 2),
        cells=[lte_cell(frame, 0, "fdd", 3 * 21 + 1, 1000.3125, 0, 70, 0.8)]))

    return cases


def history_word(offset, quality):
    return (1 << 31) | (offset << 11) | quality


def cell_word(key):
    stream, rat, pci, ssb = key
    return (1 << 63) | (stream << 61) | (rat << 60) | (pci << 50) | (ssb << 47)


def history_writes(row, slots):
    """slots: 16 entries of (offset, quality) or None, written as the eight bank words of one row."""
    writes = []
    for bank in range(8):
        data = 0
        for half in range(2):
            entry = slots[2 * bank + half]
            if entry is not None:
                data |= history_word(*entry) << (32 * half)
        writes.append((bank, row, data))
    return writes


def alias_vote_preload(case, first_pass):
    """History that the alias measurements of cell 0 must lose to, a row for cell 2 whose vote turns on the
    tolerance and the 16F wrap, and a full table whose only free row, the last, is freed for cell 1."""
    modulus = 16 * case.frame_len
    tolerance = case.vote[0]
    measured = {c.peak.stream: c.measurement for c in first_pass.candidates if c.measurement}
    spread = [0, 1, -1, 2, 0, -2, 1, 0, 3, -1, 0, 2, -3, 1, 0, -1]

    alias = measured[0]
    true_offset = (alias.offset + 8 * case.frame_len) % modulus
    writes = [(CELL_TABLE, 0, cell_word(alias.key))]
    writes += history_writes(0, [((true_offset + spread[s]) % modulus, 40 + s) for s in range(16)])
    writes += [(CELL_TABLE, 255, cell_word((3, 1, 3 * 25 + 1, 2)))]
    writes += history_writes(255, [(1234, 60) if s == 1 else None for s in range(16)])

    # all remaining rows hold a cell measured in period 15 only, which no sweep of this case frees
    filled = [1] + list(range(3, 255))
    writes += [(CELL_TABLE, row, cell_word((3, 1, 1000, 7))) for row in filled]
    writes += [(7, row, history_word(5000, 1) << 32) for row in filled]

    # Cell 2 measures in period 2, after the sweeps have cleared slots 1 and 2. A cluster around 'middle'
    # has four votes at most, with slots exactly at and one beyond the tolerance, and two more slots 40
    # below and above it. A cluster around zero has five votes for three slots, and the most recent of
    # them, at 0, needs the slot at -16, whose plain difference is exactly 16F minus the tolerance.
    middle = 19144
    around = {0: middle, 15: middle - 40, 14: middle + 40, 13: middle - 5, 12: middle + tolerance,
              11: middle - tolerance, 10: middle + tolerance + 1, 9: middle - tolerance - 1,
              8: 0, 7: -8, 6: -4, 5: 8, 4: -tolerance}
    writes += [(CELL_TABLE, 2, cell_word(measured[2].key))]
    writes += history_writes(2, [(around[s] % modulus, 80 + s) if s in around else None for s in range(16)])
    return writes


def known_cell(first_pass, stream, row):
    """Table writes that put the cell measured on a stream at a row, with one measurement in slot 13 at the
    cell's own offset and quality."""
    measured = {c.peak.stream: c.measurement for c in first_pass.candidates if c.measurement}
    cell = measured[stream]
    writes = [(CELL_TABLE, row, cell_word(cell.key))]
    writes += history_writes(row, [(cell.offset, cell.quality) if s == 13 else None for s in range(16)])
    return writes


def workload_preload(case, first_pass):
    """The 1.5 GHz workload's cell on stream 0, already held by the tracker at row 44 with one measurement in
    slot 13, at the cell's own offset.

    With real-time strobes a job fetches its symbol in the free cycles after a sweep and then computes for a
    fixed time, so every report comes at one phase after its strobe. At 1.5 GHz a new LTE cell reports 362
    cycles after its strobe, after the sweep (which ends at 194), and the workload would find no power window
    inside a sweep. The tracker's scan of the cell table stops at the cell's row instead of reading all 256,
    so this cell reports 150 cycles after its strobe, inside the sweep, while the next cell's job runs. Each
    row earlier is a cycle earlier: rows from about 15 to 72 land in the bench's window (120 to 178 cycles
    after the strobe is taken), and row 44 lies in its middle.
    """
    return known_cell(first_pass, stream=0, row=44)


def apb_coef_preload(case, first_pass):
    """A row for the FDD cell on stream 1 with one measurement in slot 13, at the cell's own offset.

    The twelve period starts of the burst clear slots 1 to 12 but not this one, so both measurements of the
    cell in period 12 count it. Slot 13 shares history bank 6 with slot 12, and each of them writes it back.
    """
    return known_cell(first_pass, stream=1, row=3)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grade", choices=sorted(GRADES), default="1350",
                        help="speed grade, as the core clock in MHz (default 1350)")
    parser.add_argument("--out", type=Path, help="default: tests/cases for 1350, tests/cases/1500 for 1500")
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()
    out = args.out or GRADES[args.grade]
    for case in plans(args.grade):
        if not args.cases or case.name in args.cases:
            build(case, out)
    if not args.cases or "reset_core" in args.cases:
        for name in ("reset_apb", "reset_all"):
            copy_case("reset_core", name, out)
    if not args.cases or "frame_ref" in args.cases:
        build_frame_ref(args.grade, out)


if __name__ == "__main__":
    main()

"""Stimulus to reports for the whole block."""

from dataclasses import dataclass, field
from itertools import product

import numpy as np

from . import datapath as dp
from .fft import fft256
from .iddet import dmrs_search, lte_sss_search, nr_sss_search
from .registers import apply_setup
from .tracker import Measurement, field_mask

# The datapath is bit-exact, the schedule is not modelled cycle by cycle. The queue is served once by an ID
# detector with no delay and once by one whose jobs take SLOW_JOB_CYCLES, a little above the longest jobs
# measured on the RTL with strobes 200 cycles apart (7,961 cycles for LTE and 23,409 for NR). Each
# measurement then gets a window that reaches a job of JOB_CYCLES started at its deadline, and a report
# field that can differ inside that window (row, votes, period, quality) is masked.
JOB_CYCLES = {dp.CLASS_FDD: 30000, dp.CLASS_TDD: 30000, dp.CLASS_NR: 60000}
SLOW_JOB_CYCLES = {dp.CLASS_FDD: 8500, dp.CLASS_TDD: 8500, dp.CLASS_NR: 24000}

# Cycles from the start of a job to the end of each of its fetches with strobes 200 cycles apart, with the
# symbol fetched (an index into Candidate.starts). An NR job fetches the SSS and then PBCH, SSS and PBCH
# again for the DMRS. Wider gaps give the reads more free cycles and end the fetches sooner.
FETCH_END_CYCLES = {dp.CLASS_FDD: ((0, 3400),), dp.CLASS_TDD: ((0, 3400),),
                    dp.CLASS_NR: ((1, 3400), (0, 14000), (1, 18200), (2, 22400))}
WINDOW_DEPTH = 1024
PEAK_LATENCY = 250
TRACKER_LATENCY = 1500
PERIOD_GUARD = 600
MAX_COMBINATIONS = 4096
PEAK_FIFO_DEPTH = 8
MIN_GAP = 200

# A frame_ref pulse that reaches the tracker before the sweep of the last period start has ended joins that
# period. These are the closest spacing that can start a period and the closest that always does, in cycles.
# An idle tracker sees a pulse 4 cycles after the pin, launches 1 cycle later and sweeps for 513 cycles.
MIN_SPAN = 515
# A 256-row lookup that misses, then allocates, writes and votes, can hold the launch back 281 cycles more.
MAX_SPAN = 796

# the result, measurement and report carry 10 bits of PCI (NR PCIs reach 1007)
PCI_MASK = 0x3FF

ALWAYS_CHECKED = ("stream", "rat", "pci", "ssb", "offset", "zero")


class ModelError(Exception):
    """The stimulus leaves an unmasked result to the schedule."""


@dataclass
class Peak:
    stream: int
    pss: int
    n: int
    a: int
    b: int
    c: int
    sweep: int


@dataclass
class Candidate:
    peak: Peak
    p16: int
    frac: int
    mag9: int
    cls: int
    ni: int
    starts: list
    ready: int
    deadline: int
    arrival: int
    outcome: dict = field(default_factory=dict)
    result: dict = None
    measurement: Measurement = None
    window: tuple = None


@dataclass
class ExpectedReport:
    candidate: Candidate
    word: int
    mask: int


@dataclass
class RunResult:
    config: object
    peaks: list
    candidates: list
    reports: list
    strobe_cycles: np.ndarray
    ref_cycles: list
    ref_stamps: list
    period_cycles: list
    last_activity: int


def strobe_cycles(gaps):
    return np.concatenate([[0], np.cumsum(gaps)[:-1]]).astype(np.int64)


def find_peaks(x8, config, instants, first_ref):
    coef_i, coef_q = dp.unpack_coefficient_words([config.coefficient_ram.get(w, 0) for w in range(64)])
    peaks = []
    for stream in range(dp.NUM_STREAMS):
        for pss in range(dp.NUM_PSS):
            corr_i, corr_q = dp.correlate(x8[stream][0], x8[stream][1], coef_i[pss], coef_q[pss])
            mag = dp.magnitude(corr_i, corr_q)
            for n in dp.peak_starts(mag, config.threshold):
                sweep = int(n) + 256
                if sweep >= instants or not config.search_en or sweep + 1 < dp.FILL_FOR_PEAKS:
                    continue
                if first_ref is None or sweep < first_ref:
                    continue
                if sweep == first_ref:
                    raise ModelError(f"peak at {n} on stream {stream} meets the first frame_ref")
                peaks.append(Peak(stream, pss, int(n), int(mag[n - 1]), int(mag[n]), int(mag[n + 1]),
                                  sweep))
    peaks.sort(key=lambda p: (p.sweep, p.stream, p.pss))
    per_sweep = np.bincount([p.sweep for p in peaks]) if peaks else np.zeros(1)
    if per_sweep.max() > PEAK_FIFO_DEPTH:
        raise ModelError("more peaks in one sweep than the peak FIFO holds")
    return peaks


def make_candidates(peaks, config, cycles):
    candidates = []
    for peak in peaks:
        p16, frac, mag9 = dp.interpolate(peak.n, peak.a, peak.b, peak.c)
        cls = dp.candidate_class(peak.pss, config.tdd[peak.stream])
        ni = dp.nearest_instant(p16)
        starts, ready, deadline = dp.candidate_timing(cls, ni, config.frame_len)
        arrival = int(cycles[peak.sweep]) + PEAK_LATENCY
        candidates.append(Candidate(peak, p16, frac, mag9, cls, ni, starts, ready, deadline, arrival))
    return candidates


def schedule(candidates, cycles, job_cycles, key):
    """Earliest-deadline service of the candidate queue, recording served or dropped per candidate."""

    def written(instant):
        return int(cycles[instant]) if 0 <= instant < len(cycles) else None

    class_rank = {dp.CLASS_FDD: 0, dp.CLASS_NR: 1, dp.CLASS_TDD: 2}
    queue = {c: [] for c in class_rank}
    pending = sorted((c for c in candidates if "early" not in c.outcome), key=lambda c: c.arrival)
    time = 0
    index = 0
    while True:
        while index < len(pending) and pending[index].arrival <= time:
            queue[pending[index].cls].append(pending[index])
            index += 1

        ready = []
        upcoming = []
        for cls, entries in queue.items():
            while entries:
                head = entries[0]
                passed = written(head.deadline)
                if passed is not None and passed <= time:
                    head.outcome[key] = ("dropped", time)
                    entries.pop(0)
                    continue
                ready_at = written(head.ready)
                if ready_at is not None and ready_at <= time:
                    ready.append(head)
                elif ready_at is not None:
                    upcoming.append(ready_at)
                break

        if ready:
            job = min(ready, key=lambda c: (c.deadline, class_rank[c.cls]))
            queue[job.cls].pop(0)
            finish = time + job_cycles[job.cls]
            job.outcome[key] = ("served", finish, time)
            time = finish
            continue

        if index < len(pending):
            upcoming.append(pending[index].arrival)
        if not upcoming:
            break
        time = max(time, min(upcoming))

    for entries in queue.values():
        for waiting in entries:
            waiting.outcome[key] = ("waiting", None)


def check_fetches(candidate, cycles):
    """The detector drops a job whose fetch ends once the first sample of the fetched symbol has been
    overwritten. A job that the slow schedule starts so late that a fetch may end after that depends on the
    schedule, even though it started before its deadline."""
    latest_start = candidate.outcome["slow"][2]
    for symbol, end in FETCH_END_CYCLES[candidate.cls]:
        overwritten = candidate.starts[symbol] + WINDOW_DEPTH
        if overwritten < len(cycles) and latest_start + end >= cycles[overwritten]:
            raise ModelError(f"candidate at {candidate.peak.n} stream {candidate.peak.stream} may end the "
                             f"fetch of the symbol at {candidate.starts[symbol]} after instant {overwritten} "
                             f"overwrites it")


def identify(x8, candidate, frame_len):
    stream = candidate.peak.stream
    pss = candidate.peak.pss
    x_i, x_q = x8[stream]
    spectra = [fft256(x_i[s:s + 256], x_q[s:s + 256]) for s in candidate.starts]
    if candidate.cls in (dp.CLASS_FDD, dp.CLASS_TDD):
        nid1, subframe = lte_sss_search(*spectra[0], pss)
        sf5 = int(subframe == 5)
        hf = sf5 if candidate.cls == dp.CLASS_FDD else 1 - sf5
        return {"rat": 0, "pci": 3 * nid1 + pss, "ssb": 0, "hf": hf, "nid1": nid1}
    nid2 = pss - 3
    nid1 = nr_sss_search(*spectra[1], nid2)
    pci = 3 * nid1 + nid2
    ibar = dmrs_search(spectra, pci)
    return {"rat": 1, "pci": pci, "ssb": ibar & 3, "hf": ibar >> 2, "nid1": nid1}


def latest_ref(ref_cycles, time):
    index = int(np.searchsorted(ref_cycles, time, side="right")) - 1
    return index


def frame_ref_cycles(refs, cycles):
    """Every cycle in which frame_ref is high, as (cycle, instant, phase) of its stamp.

    A pulse is (instant, phase) or (instant, phase, width), its first cycle given after the strobe of that
    instant. Ingest stamps every high cycle with the last strobe at or before it, so a wide pulse ends up
    stamped at its last cycle, after the next strobe if it runs past one.
    """
    high = set()
    for instant, phase, *width in refs:
        width = width[0] if width else 1
        if width < 1:
            raise ModelError(f"frame_ref pulse at instant {instant} has width {width}")
        start = int(cycles[instant]) + phase
        high.update(range(start, start + width))
    stamps = []
    for cycle in sorted(high):
        instant = int(np.searchsorted(cycles, cycle, side="right")) - 1
        stamps.append((cycle, instant, cycle - int(cycles[instant])))
    return stamps


def period_starts(high_cycles):
    """The high frame_ref cycles that start a period. A high cycle less than MIN_SPAN after the last period
    start is absorbed into that period, and one at MAX_SPAN or more starts the next. In between it depends on
    how busy the tracker was when the earlier pulse came."""
    starts = []
    for cycle in high_cycles:
        if starts and cycle - starts[-1] < MIN_SPAN:
            continue
        if starts and cycle - starts[-1] < MAX_SPAN:
            raise ModelError(f"frame_ref at cycle {cycle}, {cycle - starts[-1]} cycles after the period start "
                             f"at {starts[-1]}, depends on the schedule")
        starts.append(cycle)
    return starts


def run(setup_writes, samples, gaps, refs):
    config = apply_setup(setup_writes)
    samples = np.asarray(samples, dtype=np.int64)
    instants = len(samples)
    if len(gaps) != instants:
        raise ModelError("gaps and stimulus differ in length")
    if min(gaps[:-1], default=MIN_GAP) < MIN_GAP:
        raise ModelError(f"strobes closer than {MIN_GAP} cycles can overrun the window write")
    if any(phase >= gaps[instant] for instant, phase, *_ in refs):
        raise ModelError("a frame_ref phase is not below the gap after its strobe")
    if len(config.coefficient_ram) < 48:
        raise ModelError("setup loads fewer than 48 coefficient words")
    cycles = strobe_cycles(gaps)

    x8 = [(dp.scale(samples[:, k, 0], config.shift[k]), dp.scale(samples[:, k, 1], config.shift[k]))
          for k in range(dp.NUM_STREAMS)]

    stamps = frame_ref_cycles(refs, cycles)
    ref_cycles = [cycle for cycle, _, _ in stamps]
    ref_stamps = [(instant, phase) for _, instant, phase in stamps]
    ref_values = [dp.ref16(instant, phase, config.phase_scale) for instant, phase in ref_stamps]
    period_cycles = period_starts(ref_cycles)
    first_ref = ref_stamps[0][0] if stamps else None

    peaks = find_peaks(x8, config, instants, first_ref)
    candidates = make_candidates(peaks, config, cycles)
    for candidate in candidates:
        if candidate.starts[0] < 0:
            candidate.outcome["early"] = ("dropped", candidate.arrival)

    fast = {cls: 0 for cls in JOB_CYCLES}
    schedule(candidates, cycles, fast, "fast")
    schedule(candidates, cycles, SLOW_JOB_CYCLES, "slow")

    served = []
    for candidate in candidates:
        if "early" in candidate.outcome:
            continue
        kinds = {candidate.outcome["fast"][0], candidate.outcome["slow"][0]}
        if kinds == {"served"}:
            served.append(candidate)
        elif len(kinds) > 1:
            raise ModelError(f"candidate at {candidate.peak.n} stream {candidate.peak.stream} "
                             f"is {candidate.outcome}")

    for candidate in served:
        check_fetches(candidate, cycles)

    slowest = max(JOB_CYCLES.values())
    for candidate in served:
        candidate.result = identify(x8, candidate, config.frame_len)
        low = candidate.outcome["fast"][1]
        # a job starts before its deadline, or behind at most one other job once the strobes have stopped
        if candidate.deadline < instants:
            latest_start = int(cycles[candidate.deadline])
        else:
            latest_start = candidate.outcome["slow"][1] + slowest
        high = max(candidate.outcome["slow"][1], latest_start + JOB_CYCLES[candidate.cls]) + TRACKER_LATENCY
        candidate.window = (low, high)
        d0 = dp.d0_for(candidate.cls, candidate.result["ssb"])
        offsets = set()
        first = latest_ref(ref_cycles, low)
        last = latest_ref(ref_cycles, high)
        for ref_index in range(max(first, 0), last + 1):
            offsets.add(dp.frame_offset(candidate.p16, ref_values[ref_index], d0,
                                        candidate.result["hf"], config.frame_len))
        if len(offsets) != 1:
            raise ModelError(f"offset of candidate at {candidate.peak.n} depends on the schedule")
        candidate.measurement = Measurement(candidate.peak.stream, candidate.result["rat"],
                                            candidate.result["pci"] & PCI_MASK, candidate.result["ssb"],
                                            offsets.pop(), candidate.mag9)

    reports = track(config, served, period_cycles) if config.track_en else []
    last_activity = max([c.outcome["slow"][1] + TRACKER_LATENCY for c in served], default=0)
    return RunResult(config, peaks, candidates, reports, cycles, ref_cycles, ref_stamps, period_cycles,
                     last_activity)


def track(config, served, period_cycles):
    """Runs the tracker for every admissible assignment of measurements to periods."""
    order = sorted(served, key=lambda c: (c.window[0], c.arrival))
    options = []
    for candidate in order:
        low, high = candidate.window
        first = latest_ref(period_cycles, low - PERIOD_GUARD) + 1
        last = latest_ref(period_cycles, high + PERIOD_GUARD) + 1
        options.append(range(first, last + 1))

    combinations = 1
    for choice in options:
        combinations *= len(choice)
    if combinations > MAX_COMBINATIONS:
        raise ModelError("too many measurements straddle a frame_ref")

    outcomes = []
    for periods in product(*options):
        if not monotonic_per_cell(order, periods):
            continue
        outcomes.append(run_tracker(config, order, periods, len(period_cycles)))

    # a row is known unless the cell was allocated while another allocation may have run first
    allocations = [i for i, c in enumerate(order) if any(outcome[i][1] for outcome in outcomes)]
    unknown_rows = set()
    for i in allocations:
        low, high = order[i].window
        if any(j != i and order[j].window[0] <= high and low <= order[j].window[1] for j in allocations):
            unknown_rows.add(order[i].measurement.key)

    expected = []
    for i, candidate in enumerate(order):
        seen = [outcome[i][0] for outcome in outcomes]
        if all(report is None for report in seen):
            continue
        if any(report is None for report in seen):
            raise ModelError(f"report of candidate at {candidate.peak.n} depends on the schedule")
        reference = seen[0]
        mask = (1 << 64) - 1
        for name in ("row", "votes", "period", "quality", "offset"):
            values = {getattr(report, name) for report in seen}
            if name == "row" and candidate.measurement.key in unknown_rows:
                values.add(None)
            if len(values) > 1:
                if name in ALWAYS_CHECKED:
                    raise ModelError(f"{name} of candidate at {candidate.peak.n} depends on the schedule")
                mask &= ~field_mask(name)
        expected.append(ExpectedReport(candidate, reference.word(), mask))
    return expected


def monotonic_per_cell(order, periods):
    last = {}
    for candidate, period in zip(order, periods):
        key = candidate.measurement.key
        if period < last.get(key, 0):
            return False
        last[key] = period
    return True


def run_tracker(config, order, periods, ref_count):
    tracker = config.tracker()
    results = [None] * len(order)
    by_period = sorted(range(len(order)), key=lambda i: (periods[i], i))
    position = 0
    for pulses in range(ref_count + 1):
        if pulses > 0:
            tracker.period_start()
        while position < len(by_period) and periods[by_period[position]] == pulses:
            i = by_period[position]
            known = any(cell == order[i].measurement.key for cell in tracker.cells)
            results[i] = (tracker.measure(order[i].measurement), not known)
            position += 1
    return results

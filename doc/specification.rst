===========================
Kazanlak-SFTD specification
===========================

Kazanlak-SFTD measures the frame timing of LTE and NR cells heard on four carrier streams against the local
10 ms frame reference of a small-cell sync chip. Samples enter on the west edge, are scaled to 8 bits, kept in
a sliding window and forwarded east on a fixed pipeline. A bank of complex correlators searches each sample
position of each stream for the three LTE and the three NR primary sync signals (PSS). Each peak is
interpolated to 1/16 sample, the ID detector transforms the secondary sync symbol (and for NR the PBCH symbols)
with a 256-point FFT to find the cell identity and the half frame, and the tracker keeps 256 cells, votes over
their last 16 measurements and reports each cell's frame start on the east edge.

The block is one flat ASAP7 partition with top module ``sftd``. One layout serves two speed grades, with ``clk``
at 1.35 GHz or at 1.5 GHz (section Speed grades). It holds about 80,000 cells
and 21 SRAM macros, and has production scan, memory BIST and an IEEE 1149.1 TAP. What is seen at the ports and
registers, and the outcome wherever two requests meet, is given in the interface specification. This document
is the plan with its numerics, floorplan and clocking.


Data flow
=========

Each stream delivers 12-bit I/Q at 3.84 Msps, and the four streams share one strobe, so a sample instant
carries one sample of each stream. At 1.35 GHz an instant lasts 1.35e9 / 3.84e6 = 351.5625 cycles, and at
1.5 GHz 390.625 cycles. All
timing inside the block is kept as an instant index (16 bits) with 4 fraction bits.

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - Unit (instance)
     - Job
     - Macros
   * - Ingest (``u_ingest``)
     - Registers the west inputs, scales each stream, numbers the instants, writes one window word per
       instant, starts a correlation sweep, and stamps ``frame_ref`` with its instant and cycle phase
     - none
   * - Forward path (``u_fwd_rep0``, ``u_fwd_rep1``, ``u_fwd_out``)
     - Carries the scaled word east in a fixed number of cycles, without stalls
     - none
   * - Sample window (``u_window``)
     - Eight banks interleaved by instant, and the rotator that aligns eight consecutive instants to the lanes
     - 8 x 128x64
   * - Coefficient store (``u_coef``)
     - Holds the PSS coefficients, written from APB one 256-bit word at a time
     - 1 x 64x256
   * - Correlator bank (``u_corr``)
     - ``LANES`` complex multiply-accumulate lanes in groups of eight, the group adder trees, magnitude and
       peak detection
     - none
   * - Timing (``u_timing``)
     - Interpolates each peak into a candidate, and turns each identified candidate into a frame offset
     - none
   * - Candidate queue (``u_cand``)
     - Holds candidates until their symbols are in the window and serves them by deadline
     - 1 x 256x34
   * - ID detector (``u_iddet``)
     - Fetches symbols from the window, runs the FFT, searches SSS groups and PBCH DMRS hypotheses
     - 2 x 128x64
   * - Tracker (``u_tracker``)
     - Cell table, measurement history, alias vote and the report queue
     - 9 x 256x64
   * - Registers (``u_apb``, ``u_regs``)
     - APB slave on ``pclk``, and the register file in the ``clk`` domain behind a toggle handshake
     - none
   * - Test (``u_tap``, ``u_mbist``)
     - IEEE 1149.1 TAP selecting scan and BIST, and March C- engines for all 21 macros
     - none

As an example, take an LTE FDD cell on stream 2. Its PSS ends at instant ``s + 255``, the sweep of instant
``s + 256`` sees the correlation fall again, and the peak goes to timing as an interpolated candidate. The
candidate queue hands it to the ID detector at once, because the SSS (from ``s - 274``) is still in the window.
The detector finds the cell's group and whether the PSS sat in subframe 0 or 5, timing subtracts the latest
frame reference, and the tracker stores the result in the current period's slot of the cell, votes, and
reports the winning frame offset.


Numerics
========

The reference model and the RTL agree bit for bit on the steps below.

Scaling
-------

Each stream ``k`` has a shift ``s`` in 0 to 4 (``STREAM_CFG``, reset 4). I and Q are scaled alike::

    y = x                                   (s = 0)
    y = (x + 2^(s-1)) >>> s                 (s = 1..4, arithmetic shift)
    result = min(127, max(-128, y))

With ``s = 4``, ``x = 2047`` gives 128 and saturates to 127, and ``x = -2048`` gives -128. The scaled word
holds stream ``k`` at bits ``[16k+15:16k]``, with I in the low byte. The same word is forwarded east and
written to the window.

Window
------

Word ``i`` (instant ``i``, all four streams) is written to bank ``i mod 8`` at address ``(i div 8) mod 128``.
The window therefore holds the last 1024 instants of each stream, which is 1024 / 3.84 Msps = 267 us. Any
eight consecutive instants fall in each bank once, at one of two adjacent addresses, so one read cycle returns
instants ``i0`` to ``i0 + 7`` of all streams from any start. The rotator puts instant ``i0 + l`` in output word
``l``. Instant ``j`` is overwritten when instant ``j + 1024`` is written.

Correlation
-----------

PSS ``p`` is 0 to 2 for the LTE roots 25, 29 and 34 (N_ID2 0 to 2) and 3 to 5 for NR N_ID2 0 to 2. Its 256
coefficients are 4-bit two's complement I/Q, stored in the coefficient word ``8p + t div 32`` at bits
``[8u+3:8u]`` (I) and ``[8u+7:8u+4]`` (Q) with ``u = t mod 32``. Software loads the time-domain PSS of one
symbol, that is the 256-point inverse DFT of the sequence of 3GPP TS 36.211, section 6.11.1 (LTE) or of 3GPP
TS 38.211, section 7.4.2.2 (NR) placed on its subcarriers, scaled and rounded to [-8, 7]. The block does not
depend on the values.

The sweep of instant ``i`` correlates the 256 samples that start at ``n = i - 255`` with each PSS, for each
stream, as the sample times the conjugate coefficient::

    CI = sum over t = 0..255 of ( xI[n+t]*cI[t] + xQ[n+t]*cQ[t] )
    CQ = sum over t = 0..255 of ( xQ[n+t]*cI[t] - xI[n+t]*cQ[t] )

Both sums are exact. One tap contributes at most 2 x 128 x 8 = 2048 in magnitude, so a sum lies within
2^19 and needs 21 signed bits. The magnitude is the alpha-max-beta-min form, in integers::

    mag(a, b) = max(|a|, |b|) + (min(|a|, |b|) >> 1)

It is at most 2^19 + 2^18, so ``M(k, p, n) = mag(CI, CQ)`` has 20 unsigned bits.

A sweep visits the PSS in the order 0 to 5 and spends 32 cycles on each. In cycle ``j`` each lane group reads
instants ``n + 8j`` to ``n + 8j + 7`` and coefficients ``8j`` to ``8j + 7``, and lane ``l`` adds
``x[n+8j+l] * conj(c[8j+l])`` into its 18-bit I and Q accumulators in a one-cycle loop. After cycle 31 the
group tree adds the eight lanes and the magnitude follows. A lane sums 32 taps of at most 2048, which fits
18 signed bits.

``LANES = 8G`` with ``G`` from 1 to 4 groups, and we plan on ``G = 4``. Then group ``g`` serves stream ``g`` at
every instant. With fewer groups the streams are searched in turn, in visits of 1,024 instants: in the sweep of
instant ``i`` group ``g`` serves stream ``(g + G * floor(i / 1024)) mod 4``. A visit searches its streams at
every position, so peaks are found and interpolated as with four groups, but a stream is searched in only ``G``
visits of every four and real-time coverage of all four is lost. The schedule repeats after ``4 / gcd(G, 4)``
visits. With three groups it takes four visits, in which groups 0 to 2 serve streams 0, 1, 2, then 3, 0, 1, then
2, 3, 0 and then 1, 2, 3. A PSS is found when its peak falls inside a visit of its stream. At ``FRAME_LEN``
38,400 its position moves against the visits from one half frame to the next, so every cell is found within a
few frames. With a half frame at or near a multiple of the schedule's ``1024 * 4 / gcd(G, 4)`` instants (with
eight lanes, a ``FRAME_LEN`` of 8,192, whose half frame is one schedule of 4,096), the position moves little or
not at all, and a cell whose PSS lies outside its stream's visits is found late or never.

Peak detection
--------------

For each stream and PSS the detector keeps the magnitudes of the two positions searched before. In the sweep
of instant ``i``, with ``c = M(n+1)`` (the new result, ``n + 1 = i - 255``), ``b = M(n)`` and ``a = M(n-1)``,
a peak at PSS start ``n`` is issued when::

    peak_enable and b >= THRESHOLD and b >= a and b > c
    peak_enable = search_en and ref_seen and (win_fill >= 258)

``c`` reads instants back to ``i - 255`` and ``a`` back to ``i - 257``, so all three use only instants written
since reset once 258 have been written. This holds for every ``G``. With fewer than four groups ``a``, ``b`` and
``c`` must also come from one visit, so the sweeps with ``i mod 1024`` below 2 issue no peak, and a peak at
``n`` is issued only when ``n + 256`` lies at least two instants into a visit of its stream. This also applies
where three groups serve a stream in two visits in a row, because another group takes it over at the second
visit. A peak carries the stream, the PSS, ``n`` and ``a``, ``b``, ``c``. The correlator keeps up to eight peaks
for timing and counts any further one as dropped.

Interpolation
-------------

``a``, ``b`` and ``c`` are the magnitudes at three adjacent positions for every ``G``, so the vertex lies
within half a sample of ``n``. Timing fits a parabola through them and rounds its vertex to 1/16 sample::

    num  = |c - a|
    den  = 2b - a - c                      (> 0 for a peak)
    q    = floor((16*num + den) / (2*den))
    frac = sign(c - a) * q, clamped to [-8, 7]      (sign(0) = +)
    P16  = (16*n + frac) mod 2^20
    mag9 = min(511, b >> 10)

``P16`` is the PSS start in absolute 1/16 sample (a 16-bit instant and 4 fraction bits). The candidate word
has 34 bits: stream ``[33:32]``, PSS ``[31:29]``, ``P16`` ``[28:9]`` and ``mag9`` ``[8:0]``.

Candidates and deadlines
------------------------

At 3.84 Msps an OFDM symbol is 256 samples and its cyclic prefix 18 samples (20 for the first symbol of each
half subframe). Relative to the PSS start ``s`` this places the symbols that identify a cell as follows, with
``ni = ((P16 + 8) >> 4) mod 2^16`` the nearest instant and ``F`` the frame length (38,400 instants).

.. list-table::
   :header-rows: 1
   :widths: 12 30 22 36

   * - Class
     - Symbols fetched (first sample)
     - Ready when written
     - Deadline to start the fetch
   * - LTE FDD
     - SSS at ``ni - 274``
     - ``ni + 1`` (at once)
     - ``ni + 750``
   * - LTE TDD
     - SSS of the next half frame at ``ni + F/2 - 824``
     - ``ni + F/2 - 569``
     - ``ni + F/2 - 824 + 992``
   * - NR
     - PBCH ``ni + 274``, SSS ``ni + 548``, PBCH ``ni + 822``
     - ``ni + 1077``
     - ``ni + 274 + 992``

The figures follow from the window. A peak at ``s`` is known at instant ``s + 256`` at the earliest, and a
sample is lost 1024 instants after it was written.

* LTE FDD. The SSS is the symbol before the PSS, ``s - 274`` to ``s - 19``, and is overwritten from
  ``s + 750``.
* LTE TDD. The SSS lies three symbols before the PSS (256 + 20 + 256 + 18 + 256 + 18 = 824 samples) and is
  overwritten from ``s + 200``, before the peak is known. We fetch the SSS of the next half frame instead, which
  is ready at ``s + F/2 - 569`` (18,631 for 10 ms), and invert its subframe decision.
* NR. The SSB is PSS, PBCH, SSS, PBCH in four consecutive symbols. All three are in the window together from
  ``s + 1077`` to ``s + 1297``. The job waits for that interval in the queue and does not hold the FFT.

For TDD and NR the deadline keeps 32 instants (about 11,000 cycles) before the first fetched sample is lost. The
FDD deadline keeps none, because ``ni + 750`` is the instant at which the SSS's first sample is overwritten. A
candidate whose deadline has passed before the queue hands it over, or whose first sample lies before the first
instant written after reset, is dropped and counted. The detector also drops a job whose fetch ends after the
fetched symbol's first sample has been overwritten (1024 instants after it was written). An FDD job that the
detector starts less than one fetch before its deadline is therefore dropped at its SSS fetch, and an NR job is
dropped at its first PBCH fetch when that fetch ends more than 32 instants after its deadline. The first PBCH
fetch of an NR job ends about 8,600 cycles after the job starts (13,800 with strobes 200 cycles apart, because the
fetch reads only in the cycles that the sweeps leave free). A job that the queue hands over while the previous job
is still in the detector waits for that job to end before its own fetches, and the wait counts against its
deadline. Under a sustained backlog, jobs are therefore dropped at their fetches at the real strobe rate too, and
identification goes on. With faster strobes (200 cycles apart, for example) the job that earliest-deadline service
picks is the candidate nearest its deadline and can be dropped at its fetch every time, so a backlog of either
class can stop identification until the backlog clears. A dropped job leaves no state behind, and the next job
restarts the DMRS search. The TDD deadline is ``F/2 + 168`` instants after the PSS start, which stays below the
20,480 instants that frame offset arithmetic allows as long as ``F`` is at most 40,000.

The 256x34 macro is split into three circular regions: FDD at addresses 0 to 63, NR 64 to 127 and TDD 128 to
255. TDD gets the largest region because its candidates wait about half a frame. Within a class, arrival order
equals deadline order, so the queue keeps only the head of each region in registers, beside the region's 64
addresses (TDD 128), and a region holds 65 candidates (TDD 129). A candidate that arrives while every address
of its region holds a candidate is dropped and counted. The queue hands the ID detector the ready head with
the earliest deadline (ties go to FDD, then NR, then TDD) as soon as its job register is free, which is from
the cycle after the detector takes the previous job. The new job waits there while the previous one is
fetched, transformed and searched and its result is passed on, and a candidate with an earlier deadline that
arrives in that time waits behind it.

FFT
---

The detector fetches 256 samples of the job's stream from the symbol's first sample (32 window reads of eight
instants) and transforms them in the FFT memory pair, which holds 256 complex points of 16-bit I and Q, two
points a word. The transform is defined bit for bit::

    input   x16[t] = (xI[t] << 6) + j (xQ[t] << 6),  t = 0..255, in bit-reversed order
    stages  s = 0..7, h = 2^s, radix-2 decimation in time
    twiddle W = wr + j wi for butterfly (a, a+h), j = a mod h,
            wr = round(16384 cos(2 pi j (128/h) / 256)),
            wi = round(-16384 sin(2 pi j (128/h) / 256))        (half away from zero)
    product tr = (vr wr - vi wi + 8192) >>> 14
            ti = (vr wi + vi wr + 8192) >>> 14                   (v = bottom input)
    outputs top'    = ((ur + tr) >>> 1, (ui + ti) >>> 1)
            bottom' = ((ur - tr) >>> 1, (ui - ti) >>> 1)

Output ``X[k]`` is in natural order, and subcarrier ``m`` (negative allowed) is bin ``m mod 256``. The bins are
15 kHz apart. Inputs are at most 2^13, and each stage halves, so all values fit 16 signed bits.

Cell search
-----------

A search scores a hypothesis ``h`` by correlating known +1/-1 (SSS) or QPSK (DMRS) values with the FFT
bins and taking the magnitude of the sum, ``metric_h = mag(Re S_h, Im S_h)``. The largest metric wins, and ties
go to the lowest hypothesis.

.. list-table::
   :header-rows: 1
   :widths: 14 38 48

   * - Search
     - Hypotheses
     - Sequence and placement
   * - LTE SSS
     - ``h = 2 N_ID1 + (subframe = 5)``, ``N_ID1`` 0 to 167 (336), with ``N_ID2 = p``
     - ``d(n)``, ``n`` 0 to 61, from 3GPP TS 36.211, section 6.11.2.1. Subcarrier ``n - 31`` for ``n < 31``,
       ``n - 30`` above (DC unused). ``S_h = sum X[bin] d(n)``
   * - NR SSS
     - ``N_ID1`` 0 to 335, with ``N_ID2 = p - 3``
     - ``d(n)``, ``n`` 0 to 126, from 3GPP TS 38.211, section 7.4.2.3, at subcarrier ``n - 64``
   * - NR PBCH DMRS
     - ``ibar = i_ssb + 4 hf``, 0 to 7 (``L_max = 4``)
     - ``r(m)`` from 3GPP TS 38.211, section 7.4.1.4.1 with the Gold sequence of section 5.2.1,
       unnormalized, ``c_init = 2^11 (ibar+1)(floor(PCI/4)+1) + 2^6 (ibar+1) + (PCI mod 4)``. Mapped by
       section 7.4.3.1 in order of ``m`` (0 to 143) with ``v = PCI mod 4``: symbol 1 at ``k = 4j + v``,
       ``j`` 0 to 59. Symbol 2 (the SSS symbol) at ``k = 4j + v`` then ``k = 192 + 4j + v``, ``j`` 0 to 11
       each. Symbol 3 at ``k = 4j + v``, ``j`` 0 to 59. SSB subcarrier ``k`` is bin ``(k - 120) mod 256``.
       ``S_h = sum Y[bin] conj(r(m))`` over the three symbols

``PCI = 3 N_ID1 + N_ID2``. An LTE job transforms the SSS symbol, searches and decides. An NR job transforms the
SSS symbol and searches it, then transforms the three PBCH-bearing symbols in turn, accumulating all eight DMRS
hypotheses, and decides ``i_ssb`` and the half-frame bit. The result carries stream, RAT, PCI, SSB index, half
frame, class, ``P16`` and ``mag9``. For LTE the half frame is 1 when the SSS says subframe 5. For TDD the
decision belongs to the next half frame, so timing receives its inverse.

Frame offset
------------

``frame_ref`` marks the local 10 ms boundary, at any phase between strobes. Ingest latches the index of the
last strobe before it (``ref_index``, where a strobe in the same cycle counts with phase 0) and the cycles since
that strobe (``ref_phase``, 0 to 511, saturating), and converts them::

    ref_frac = min(15, (ref_phase * PHASE_SCALE) >> 16)       PHASE_SCALE = round(2^20 / cycles an instant)
    ref16    = (16 * ref_index + ref_frac) mod 2^20

``PHASE_SCALE`` is 2983 at 1.35 GHz (351.5625 cycles an instant) and 2684 at 1.5 GHz (390.625 cycles), where
``ref_phase`` reaches 390 and ``ref_frac`` still stays within 15.

Ingest latches ``ref_index`` and ``ref_phase`` in every cycle in which ``frame_ref`` is high. A wide pulse is
therefore stamped at its last cycle, and a pulse that the tracker absorbs into the period of an earlier one
(section Tracker and vote) still moves the reference. An edge detector would avoid both, but it costs a
flip-flop, which the ECO of release 1.3 could not add, so the interface specification states the behaviour
instead.

The subtraction waits until the cell is identified, because only then is its half frame known::

    D     = (P16 - ref16) mod 2^20,  less 2^20 when D >= 16 * 45056
    dsub  = d0 + hf * F/2
    offset = (D - 16 * dsub) mod 16F

``offset`` is the cell's frame start after the latest ``frame_ref``, in 1/16 sample, and fits 20 bits
(``16F`` is at most 640,000). ``d0`` is the PSS start within the frame for a half frame of 0.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Cell
     - ``d0``
     - PSS position
   * - LTE FDD
     - 1664
     - last symbol of slot 0 (276 + 5 x 274 + 18)
   * - LTE TDD
     - 4408
     - third symbol of subframe 1 (3840 + 276 + 274 + 18)
   * - NR, ``i_ssb`` 0, 1, 2, 3
     - 568, 2214, 4408, 6054
     - SSB case A at 15 kHz, symbols 2, 8, 16 and 22

A negative ``D`` means the peak came before the latest reference. That window is 20,480 instants, so frame
references must come at most 45,055 instants apart and a cell must be identified within 20,480 instants of its
peak.

For example, let ``frame_ref`` come 176 cycles after the strobe of instant ``R``, so ``ref_frac`` =
(176 x 2983) >> 16 = 8 and ``ref16 = 16R + 8``, half a sample after ``R``. An FDD cell whose frame starts 1000
samples after the reference has its subframe 0 PSS at ``R + 2664.5``, which gives ``P16 = 16R + 42,632`` and
``D = 42,624``. Then ``offset = 42,624 - 16 x 1664 = 16,000``, which is 1000 samples. The subframe 5 PSS,
19,200 instants later, gives the same offset with ``hf = 1``.

Tracker and vote
----------------

A 4-bit period counter advances at each period start, and its value is the slot that the new measurements go
to. Row ``r`` of the cell table holds cell ``r``, and row ``r`` of history bank ``b`` holds its slots ``2b``
(bits ``[31:0]``) and ``2b + 1`` (bits ``[63:32]``). A cell is keyed by stream, RAT, PCI and SSB index (0 for
LTE).

At a period start the tracker first sweeps all 256 rows, invalidates the new period's slot and frees every
cell whose 16 slots are then all invalid. Only then does it write measurements of the new period. A measurement
looks up its cell (one row a cycle), or allocates the lowest free row, writes its cell table entry and clears
its history. With no free row it is dropped and counted. It is then written into the slot of its row
(read-modify-write), and the row is voted.

The vote reads row ``r`` of all eight banks in one cycle. For each valid slot ``i`` it counts the valid slots
``j`` (``i`` included) that lie within ``VOTE.vote_tol`` of it on the frame circle::

    diff = (t_i - t_j) mod 16F,   dist = min(diff, 16F - diff),   votes_i = #{ j : dist <= vote_tol }

The slot with the most votes wins, ties going to the most recent slot. A report is made when the winner has at
least ``VOTE.vote_min`` votes. An LTE cell whose SSS is misread in 3 of 16 periods holds 13 slots at ``T`` and 3
at ``T + F/2``, so ``T`` wins 13 to 3. Because old slots expire after 16 periods, a cell that moves or stops
is forgotten within 16 periods.

Period start
~~~~~~~~~~~~

Ingest passes every cycle in which ``frame_ref`` is high to the tracker as ``ref_pulse``, 4 cycles after the
pin, and ``ref_pulse`` sets ``sweep_pending``. In ``ST_IDLE`` a pending sweep goes ahead of a table access and
a measurement. The tracker advances the period counter and enters ``ST_SWEEP``, which reads and writes back
the 256 rows at two cycles a row. ``sweep_pending`` is cleared in the last cycle of the sweep (``ST_SWEEP``
with no rows left and the read and write pipeline empty), and that clear wins over a ``ref_pulse`` in the same
cycle. A pulse that comes while an earlier one waits for its sweep, or while that sweep runs up to its last
cycle, therefore starts no period, and a pulse of any width up to the end of the sweep counts once.

Release 1.2 cleared ``sweep_pending`` when the sweep was launched, and only if no ``ref_pulse`` came in that
cycle. A pulse two cycles wide then advanced the period counter by 2, and a pulse during the sweep set
``sweep_pending`` again for a second sweep (design review, DR-18 and DR-19). The new rule came in release 1.3
as an ECO on the routed database of release 1.2, which adds two cells in front of ``sweep_pending`` and
changes nothing else (integration notes, section Release 1.3).

Whether a second pulse is absorbed depends on how long the sweep of the first waits for the job in progress.
The longest span, from a pulse at the pin to the last cycle of its sweep, comes when the pulse reaches the
tracker in the cycle in which a measurement is taken and its lookup then misses all 256 rows:

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Term
     - Cycles
   * - ``frame_ref`` at the pin to ``ref_pulse``
     - 4
   * - ``ref_pulse`` to the first cycle of the sweep: a lookup of 256 rows that misses, then allocation, read,
       capture, write, the vote and the launch
     - 283
   * - the sweep, from its first cycle to its last
     - 512
   * - span
     - 799
   * - legal spacing of pulses (interface specification, section Frame reference)
     - 1,024
   * - margin
     - 225

The other jobs wait less. At an idle tracker the sweep starts 2 cycles after ``ref_pulse``, so the span is
518, a table access makes it at most 521, and the post-reset clear at most 769. A later pulse reaches the
tracker 4 cycles after its pin and is absorbed when that is no later than the last cycle of the sweep. At an
idle tracker pulses up to 514 cycles apart are therefore absorbed and those 515 or more apart start a period,
while pulses 796 or more apart always start their own. The span was checked against the closest pulses of
every released case, and measured with a probe bound into the tracker (``make eco-span`` at commit 34b4578).
The probe gave 799 cycles at most in a directed bench and 518 in every released case of both grades. The closest pulses of a released
case are 801 cycles apart (``apb_coef``), 2 cycles beyond the span, so every released case keeps its outcome.

Field widths
------------

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Quantity
     - Bits
     - Reason
   * - Scaled sample
     - 8 + 8
     - I and Q after scaling
   * - Lane accumulator
     - 18
     - 32 taps of at most 2048
   * - Correlation ``CI``, ``CQ``
     - 21
     - 256 taps of at most 2048, signed
   * - Magnitude
     - 20
     - at most 2^19 + 2^18
   * - Timing (``P16``, ``ref16``)
     - 20
     - 16-bit instant and 4 fraction bits
   * - Candidate
     - 34
     - stream 2, PSS 3, ``P16`` 20, ``mag9`` 9
   * - PCI
     - 10
     - NR PCIs reach 3 x 335 + 2 = 1007
   * - Frame offset
     - 20
     - below ``16F`` = 640,000
   * - Measurement (history slot)
     - 32
     - valid, offset 20, quality 9
   * - Report
     - 64
     - row, cell key, offset, votes, period, quality

The exact layouts of the history slot, the cell table word and the report are given in the interface
specification, section Tracker words.


Memories
========

All macros are single-port kit memories with ``clk``, ``ce_in``, ``we_in``, ``addr_in``, ``wd_in`` and
``rd_out``, pins on one side edge on M4, blockage on M1 to M4, and a typical-only timing view (218 ps from clock
to read data). Each macro sits in the wrapper ``sftd_sram``, which adds the BIST multiplexer and comparator,
offers separate read and write ports and asserts that they are never used in the same cycle. The 1R1W need of
the window and the FFT memories is met by their access schedule.

.. list-table::
   :header-rows: 1
   :widths: 20 28 8 18 12 14

   * - Macro
     - Use
     - Count
     - Size (um)
     - Area (um2)
     - BIST number
   * - ``fakeram7_128x64``
     - window banks, FFT pair
     - 10
     - 16.72 x 21.60
     - 3,612
     - 0 to 9
   * - ``fakeram7_64x256``
     - coefficients
     - 1
     - 33.25 x 46.80
     - 1,556
     - 10
   * - ``fakeram7_256x34``
     - candidates
     - 1
     - 8.93 x 42.00
     - 375
     - 11
   * - ``fakeram_256x64``
     - cell table, history 0 to 7
     - 9
     - 16.72 x 42.00
     - 6,320
     - 12, 13 to 20

The macros take 11,863 um2. A window bank is written once an instant and the correlator never reads in that
cycle, because ingest writes only while the correlator is idle and the sweep of that instant starts in the next
cycle. The FFT reads one memory of the pair and writes the other in each stage. The tracker's nine macros share
their row address, so a vote reads one row of all eight history banks at once.

Each wrapper also holds the macro's clock gate (section Power), so a macro's clock pin sees an edge only in a
cycle in which the macro is read or written, by the function or by BIST.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Clock
     - Functional
     - Shift and capture
     - Memory BIST
     - Domain
   * - ``clk``
     - 740.7 ps (1.35 GHz) or 666.7 ps (1.5 GHz)
     - 10 ns
     - as functional
     - all datapath, registers, BIST
   * - ``pclk``
     - 10 ns
     - 10 ns
     - 10 ns
     - APB slave, coefficient staging, ID
   * - ``tck``
     - 40 ns
     - 40 ns
     - 40 ns
     - TAP

The modes are ``func``, ``shift``, ``capture`` and ``mbist``, each with its constraints. In ``func`` and
``mbist`` the three clocks are asynchronous. In ``shift`` and ``capture`` the tester drives ``clk`` and ``pclk``
from one source with the same waveform, and we time them together, so a chain step between the two domains
is checked for setup and hold. ``tck`` stays asynchronous, and the TAP holds the scan instruction.

A register that the core reads lives in the ``clk`` domain and is written through a toggle handshake from
the APB side. Single-bit crossings use the two-flop wrapper ``sftd_sync``, and the APB and coefficient
transfers use request and acknowledge toggles with the data held stable. Clock gates are kit ICG cells inside
the wrapper ``sftd_clock_gate``, with ``scan_en`` on their test enable. They gate each lane group (open while
the group sweeps, plus one cycle), the ID detector datapath (while a job runs), the vote compare tree (while
a vote runs) and each SRAM macro (in the cycles in which it is accessed). Registers behind a gate hold no state that a reset must clear, because a closed gate gives them
no edge during reset.

The clock pins sit on the north edge near the middle. The ``clk`` tree spans the whole block, with each lane
group's gate at the root of its own region, so a closed group stops its whole subtree. The port registers on
the west and east edges must see the tree's mean arrival, and their insertion delay is kept small because it
counts against the port budgets. The stage budget allows up to about 360 ps of insertion delay. The ``pclk`` and
``tck`` trees stay in the north part of the block, where the APB slave and the TAP are placed. In the recorded
sign-off run of both grades (signoff-7) the ``clk`` tree reaches its 231 port registers at a mean of 264 ps at
SS (196 ps at TT, 158 ps at FF), and the clock-pin slew is at most 40.3 ps at TT. One of them, ``frame_ref``'s
input register, lies 35.2 ps from the mean at SS, over the 33.3 ps that the 1.5 GHz grade allows. The flow
bounds the skew over all registers and does not yet hold the port registers apart.


Resets
======

``rst_n`` resets the core, ``presetn`` the APB side and ``trst_n`` the TAP. All are asynchronous and active low
at the pins. The kit's scan flops have no asynchronous reset, so ``rst_n`` and ``presetn`` pass through
two-flop synchronizers (``sftd_reset_sync``) and act synchronously. In scan mode the synchronizers are bypassed,
so the tester controls both resets. Each of the two is also synchronized into the other clock domain, because
each ``clk``/``pclk`` handshake is cleared at both ends while either reset is asserted. A reset of one end
alone would otherwise repeat or invent a transfer. The TAP must reset without ``tck``, so its state,
instruction and mode registers are non-scan flops that ``trst_n`` clears asynchronously.

After ``rst_n`` the tracker writes 0 to all 256 rows of its nine macros in 256 cycles, ingest restarts the
instant count and the window fill, and no peak is issued before the first ``frame_ref`` has been latched and 258
instants have been written. The window, FFT, coefficient and candidate macros keep their contents. ``presetn``
alone never changes a register that the core uses. The minimum lengths (``rst_n`` and ``presetn`` 60 ns at
nominal clocks, ``trst_n`` 10 ns) and what each reset alone does at the ports are derived in the interface
specification, section Resets.


Power
=====

In release 1.1 every macro's clock ran in every cycle, and the kit's macro views charge 1.345 pJ on each
rising and each falling clock edge, which is 3.63 mW a macro at 1.35 GHz and 4.04 mW at 1.5 GHz whether the
macro is accessed or not. Over the whole block that came to 76.3 mW at 1.35 GHz. In the peak window the
layout of release 1.1 drew 169.65 mW at 1.35 GHz and 184.16 mW at 1.5 GHz, and from the end of the
coefficient load to the end of the workload run 146.39 mW and 156.58 mW on average (run power-base). Of
that, 115.6 mW is the macros' (their views and the 36.2 mW of the section Budget), and the rest is mostly
registers and the clock tree. Release 1.2 must draw at least 15% less at peak (at most 144.2 mW and 156.5 mW)
and 25% less on average (at most 109.8 mW and 117.4 mW).

Memory clock gates
------------------

Each macro's clock comes from its own x4 clock gate in ``sftd_sram``. The gate's enable is the macro's chip
enable itself, the functional read or write or the BIST bus's enable, so the macro sees exactly the edges at
which it acts and the chip enable stays on its pin as before. The x4 cell drives the 25 fF clock pin with a
72 ps rise at SS, inside the macro's 227 ps limit, where the x1 cell gives 268 ps before any wire. In scan
shift ``scan_en`` opens the gate, and in scan capture the chip enable is 0, so the macro holds its contents
as in release 1.1.

The accesses follow from the schedule (section Memories), and a run of the workload with the chip-enable
cycles counted gives their share (run power-base):

.. list-table::
   :header-rows: 1
   :widths: 22 40 19 19

   * - Macros
     - Accessed
     - Share at peak
     - Share on average
   * - window banks (8)
     - every sweep cycle (one read of eight instants), and a write once an instant
     - 100%
     - 54.6%
   * - coefficients
     - one read every four beats of a sweep (a word holds 32 taps, and a beat uses 8), and the loads
     - 24.5%
     - 13.6%
   * - FFT pair (2)
     - while a transform stage runs, and the loads and unloads of a job
     - 0
     - 4.9% and 1.6%
   * - candidates
     - at a peak and at a fetch by the ID detector
     - 0
     - 10 cycles
   * - cell table
     - in a lookup (one row a cycle until the cell is found), a new cell, the period-start sweep of 256 rows
       and a register access
     - 74.5%
     - 0.30%
   * - history banks (8)
     - in a lookup's read-modify-write and vote, a new cell and the period-start sweep
     - 2.1%
     - 0.06%

The shares are for 1.35 GHz. The saving is each macro's clock-pin power in the cycles without an access:
43.0 mW at peak and 59.7 mW on average at 1.35 GHz, and 49.2 mW and 68.2 mW at 1.5 GHz. The window banks stay
busy throughout a sweep, so at peak nearly all of it comes from the tracker's nine macros, the candidate
memory, the FFT pair and the coefficient memory. The coefficient memory already reads a word only once in
four beats (``sftd_coef``), so its gate needs no change to the correlator.

The gate latches its enable while its clock is low, so the enable must settle before the gate's own clock
pin rises. That pin stands one buffer ahead of the registers' clock pins (section Layout of the gates below),
so the enable path has one clock buffer less than a register-to-register path. Every chip enable is decoded
from registers in at most a few gates: the window from the sweep and ingest state, the coefficient memory
from the correlator's registered read enable and the load handshake, the FFT from its registered read and butterfly flags and the loads, the
candidate memory from the queue's state and the tracker from its registered state. While the core reset is
asserted the tracker clears row 0, and the chip enable is set in that cycle and in the first cycle after it,
so the gate is open for both writes (design review, DR-16).

Registers of idle units
-----------------------

Release 1.1 already gates the lane groups, the ID detector's datapath (which holds the FFT's registers) and
the vote compare tree. The remaining candidates are the tracker's registers, 1.72 mW at peak and 1.40 mW on
average at 1.35 GHz, and the candidate queue's, 0.98 mW and 0.95 mW (run power-base). Even gated for every
idle cycle they would save at most 2.7 mW, under 2% of either figure, while each gate changes the reset
behaviour that DR-16 describes for the macros. We therefore leave them ungated in release 1.2.

Layout of the gates
-------------------

The clock tree is built without the macros, as before. Each macro's gate then stands just outside the macro's
halo beside its clock pin, fed from the net ahead of the leaf buffer nearest to the macro, which is where
release 1.1 put the macro's own clock buffer. The gate's output drives the clock pin alone, so the macro's
clock arrives at about the time of the registers that launch its inputs, as in release 1.1.

Results
-------

On the gated layout (run power-1, whose build the recorded sign-off repeats byte for byte) the block draws
127.17 mW at peak and 86.80 mW on average at 1.35 GHz, and 135.49 mW and 88.42 mW at 1.5 GHz. That is 25.0%
and 40.7%, and 26.4% and 43.5%, below release 1.1. The macros' views fall from 79.4 mW to 36.7 mW at peak and
to 19.6 mW on average at 1.35 GHz, within 0.3 mW of the saving that the access counts predict, and the 21
gates draw 0.19 mW. In the routed block the SRAM clock pins see at most 64.5 ps of slew at SS and 32.2 ps at
FF in every mode (``make check-routed``). In ``func`` and ``capture`` their clock arrives between 5.1 ps before
and 33.8 ps after the ``clk`` registers that launch their inputs at SS, and between 3.3 ps before and 18.2 ps
after at FF; in ``mbist`` the range is 1.3 ps before to 26.7 ps after. In ``shift`` the timer passes no edge
through a gate whose test enable is held at 1, so it gives the pins no arrival there; the macros are not
accessed in shift.


Floorplan
=========

Outline
-------

The block is a rectangle of aspect 1.5:1 with the long side running west to east, starting at 63%
utilization (cells and macros over the core area, the measure that sign-off reports). The outline was set
once, from the synthesis of the frozen RTL (commit aa5bc49), and is fixed from then on. That synthesis gave
about 12,040 um2 of cells, each flop counted as the scan flop that replaces it, and the macros take
11,863 um2::

    core area  = (12,040 + 11,863) / 0.63 = 37,940 um2
    core width = sqrt(1.5 x 37,940) = 238.57 um = 4,418 sites of 0.054 um
    core height = 238.57 / 1.5 = 159.03 um = 589 rows of 0.27 um
    die        = core + 2.16 um on each side = 242.892 x 163.350 um = 39,676 um2

The flow takes the die as fixed dimensions (``FLOOR_DIE_WIDTH`` and ``FLOOR_DIE_HEIGHT``), and the
specification's limits hold the die area to at most 39,700 um2. The RTL changed once after the freeze, for the
late-fetch finding V-1 of the design review, which took 478 cells off the synthesis, and the outline stayed.

Macro placement
---------------

A 256x64 macro is 42 um tall and is placed only in R0 or MY, because its pins are on one side edge. Four in a
column take 168 um and do not fit in 162 um. Three with a 2.5 um halo take 141 um, so the tracker is three
columns of three. Eight window banks and the coefficient memory in one column would take 219.6 um, so the west
macros form two blocks of 2 x 2 banks with the coefficient memory between them (133.2 um, or 148.2 um with
halos). Each pin side keeps a channel of at least 10 um for pin access and hold buffers.

::

     north:  APB              clk  pclk  tck  JTAG
     +---------------------------------------------------------------+
     | in  | window banks | rot |  lane group 0  | FFT  | hist | hist |
     | reg | 0-3 (pins E) |     |  lane group 1  | pair | col  | col  | fwd
     |     | coef RAM     | ========= forward pipeline =========>| out  |
     | ing | window banks | rot |  lane group 2  | cand | vote | cell | rpt
     |     | 4-7 (pins E) |     |  lane group 3  | iddet| tree | tbl  |
     +---------------------------------------------------------------+
     south:               scan_in[15:0]  scan_en  scan_out[15:0]

The west third holds ingest at the pins and the nine macros that feed the lanes, their pin sides facing east.
The middle third holds the four lane groups stacked north to south, each a compact region, so the
accumulate loops stay local. Window and coefficient data are registered beside the macros and again at each
group. The ID detector, the FFT pair and the candidate queue sit east of the lanes. In the east third the two
inner tracker columns face the vote compare tree in the channel between them, and the outer column (cell table
and two history banks) faces the report queue and the east pins. The forward pipeline runs along the middle,
its two repeater registers in placement regions at a third and two thirds of the width.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 10 50 10 30

   * - Edge
     - Ports
     - Pins
     - Length per pin
   * - West
     - ``smp_in_valid``, ``smp_in_data``, ``frame_ref``
     - 98
     - 1.65 um over 162 um
   * - East
     - ``fwd_valid``, ``fwd_data``, ``rpt_valid``, ``rpt_data``, ``rpt_ready``
     - 131
     - 1.24 um over 162 um
   * - North
     - APB, JTAG, clocks and resets
     - 91
     - 2.67 um over 243 um
   * - South
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 33
     - 7.4 um over 243 um

The pins of each bus (``smp_in``, ``fwd``, ``rpt``) stand together on their edge, where the placement puts them
near the logic that they serve. Every register on a west or east port path stands at the core edge beside its
pin, because the port budgets count from the mean clock arrival at these registers and leave no room for a long
wire inside the block. The flow moves them there after the first placement and holds them through
timing-driven placement, and ``make check-routed`` holds each within 20 um of its pin and within 5% of the
period of their mean clock arrival, in every mode at both corners.

Power grid
----------

Signals route on M1 to M7, and M8 and M9 belong to the grid. The bumps sit on a 50 um grid from the die's
south-west corner, in columns at x = 25, 75, 125, 175 and 225 um and rows at y = 25, 75 and 125 um, VDD where
column plus row is even and VSS elsewhere. That gives 8 VDD and 7 VSS sites, each with a 16 um pad on the M9
straps. The drop analysis feeds each rail only at its own pads, at points that tile every M9 strap of the rail
under the pad (``flow/power_sources.py`` writes them from the layout).

Budget
~~~~~~

Static drop may be 3% per rail at 1.25 times peak power. Drop scales with current, so the limit at the
workload's peak is 3% / 1.25 = 2.4%. The drop is analysed at the typical corner, 0.7 V, so 2.4% is 16.8 mV. We
size the grid for 2.0% (14 mV), which leaves margin for the final routing and power. Peak is all four
streams searching with identification and voting active. The lanes, about 60% of the cells, switch only during
the 192 cycles of a sweep, so a run average is about 0.40 + 0.60 x 0.546 = 0.73 of the sweep power. The power
window therefore lies inside one sweep with the FFT and a vote running, and the workload run prints it as
``peak_from_ns`` and ``peak_to_ns``. The macros count 2.0 mW for each 256x64 and the 64x256, 1.5 mW for each
128x64 and 1.2 mW for the 256x34, 36.2 mW in all.

The first routed layout drew 169.5 mW at peak (run ir-1), which is 242 mA a rail, or about 30 mA for each VDD
bump and 35 mA for each VSS bump. The memories take 116 mW of it, because the kit's views charge each macro's
clock pin about 1.35 pJ an edge (3.6 mW at 1.35 GHz) and the memory power above comes on top. The window banks
in the west corners are the densest load, 5.3 mW on 361 um2 each.

Derivation
~~~~~~~~~~

The kit gives M7 0.40 ohm per square, and sign-off takes the same figure for M8 and M9, for which the kit has
none. Vias cost 11.8 ohm a cut on V4 and V5, 8.2 on V6 and V7, and 6.3 on V8. The first grid had 1.6 um straps
every 25 um on M8 and M9, 0.544 um every 10.8 um on M7 and 0.12 um every 5.4 um on M5, and each bump fed one
strap. It dropped 7.9% on VDD and 9.0% on VSS. Taking the layers from the bumps down as ideal, one level at a
time, splits the drop at the worst point of each rail (``flow/ir_split.py``, on the ir-1 layout and power):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Level
     - First grid, VDD / VSS (mV)
     - New grid, VDD / VSS (mV)
   * - Bump to M8 (M9, V8, M8)
     - 37.2 / 51.1
     - 7.1 / 12.1
   * - V7 and M7
     - 12.9 / 7.2
     - 0.1 / 0.1
   * - V6 and M6
     - 2.0 / 1.5
     - 0.2 / 0.1
   * - V5 and M5
     - 1.7 / 1.7
     - 0.4 / 0.4
   * - V4, onto M4 (stacks and memory pins)
     - 1.1 / 1.0
     - 0.8 / 0.8
   * - Stacks and rails below M4
     - 0.0 / 0.0
     - 0.0 / 0.0
   * - Memory M4 pins
     - 0.5 / 0.6
     - 0.0 / 0.0
   * - Total
     - 55.4 / 63.1
     - 8.6 / 13.5

The spread from the bumps sets most of the drop. A current *I* spreading through two crossed layers, each with
a share *c* of its area given to the rail, drops about (*I* x 0.40 / (2 pi *c*)) x ln(*r* / *a*) between a pad of
radius *a* and a load at distance *r*. For the VSS bump nearest the north-west banks (35 mA, *a* = 9 um,
*r* = 55 um) that is 4.0 mV / *c*. The first grid's *c* of 6.4% gives 63 mV, close to what was found. The rules
allow straps of up to 2.0 um on M8 and M9 with 1.0 um spacing beside wide wires, so two rails sharing a layer
get at most a third each, which still gives 12 mV. M8 and M9 therefore go near that limit, and M7 and M6 carry
part of the spread.

* M8 and M9: 1.75 um straps, VDD and VSS alternating, 5.556 um apart for each rail, which is nine to the bump
  pitch, so every pad sits alike. The spacing is 1.03 um. A pad's centre lies halfway between a VDD and a VSS
  strap, so the 16 um pad covers three whole straps of either rail, and all three are fed.
* M7 may be at most 0.64 um wide, so its share comes from the pitch: 0.544 um every 2.7 um for each rail.
* M6: 0.416 um every 5.4 um for each rail. Over the memories the memory grid takes its place, 0.416 um every
  2.7 um.
* M5: 0.12 um every 2.7 um for each rail, with a via stack onto every M2 rail that it crosses, and over the
  memories every 1.35 um onto their M4 pin stripes. Memories have no rails and block M1 to M4, so denser straps
  over them cost no cell rows.
* M1 and M2: the cells' 0.018 um rails on every row.

.. list-table::
   :header-rows: 1
   :widths: 14 16 20 18 32

   * - Layer
     - Width (um)
     - Pitch per rail (um)
     - Share per rail
     - Routing tracks left (global router)
   * - M9, M8
     - 1.75
     - 5.556
     - 31.5%
     - no signals
   * - M7
     - 0.544
     - 2.7
     - 20.1%
     - 56% of the first grid's
   * - M6
     - 0.416
     - 5.4 (2.7 over memories)
     - 7.7% (15.4% over memories)
     - 90%
   * - M5
     - 0.12
     - 2.7 (1.35 over memories)
     - 4.4% (8.9% over memories)
     - 86%
   * - M2, M1
     - 0.018
     - 0.54 (rails)
     - 3.3%
     - as before

The vias follow the crossings: V8 arrays at a cut pitch of 0.114 um (the default arrays break the GDS wire
rules), V6 arrays at 0.078 um (the default ones stand 34 nm apart where the rules ask for 45), and stacks from M2
to M5 at every rail crossing. The memory grid keeps a 1.5 um halo, inside the 2.5 um placement halo, so the
rails of the first rows beside a memory keep their stacks. On the ir-1 layout and power the new grid drops
8.6 mV (1.23%) on VDD and 13.5 mV (1.92%) on VSS (``make ir-study`` and ``flow/ir_split.py``). On the routed
layout of release 1.0 (signoff-3) sign-off's own analysis gives 8.9 mV (1.27%) on VDD and 13.5 mV (1.94%) on
VSS at 170.1 mW, both at the north-west window banks. On the layout of both grades (signoff-4) it gives
1.27% and 1.98% at 169.6 mW at 1.35 GHz, and 1.37% and 2.16% at 184.2 mW at 1.5 GHz. VSS is the worse rail because all four corner sites are VDD.
The north-west window bank is 56 um from its nearest VSS bump and 25 um from a VDD bump. With the parity
swapped, VDD would be the worse rail at 13.2 mV.

Timing budgets
==============

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Item
     - Figure
     - Derivation
   * - Register to register
     - about 650 ps
     - 740.7 ps less 22 ps setup uncertainty is 718.7 ps. A 5% derate on a 650 ps path costs 33 ps, which
       leaves about 36 ps for the derate on the clock insertion delay (10% of it, so up to 360 ps)
   * - Macro read
     - about 240 ps
     - 218 ps typical plus 10% for a typical-only view. Read data goes straight into a register
   * - West inputs
     - about 400 ps inside
     - 740.7 ps less 300 ps input delay and 22 ps, derated. Inputs end at registers beside the pins
   * - East outputs
     - about 330 ps inside
     - 740.7 ps less 370 ps output delay and 22 ps, derated, including the clock insertion delay at the output
       registers, which sit beside the pins
   * - APB
     - 5.5 ns inside
     - 10 ns less 4.5 ns each way
   * - JTAG, scan ports
     - half the period
     - 20 ns on ``tck``, 5 ns in scan
   * - Forward latency
     - 5 cycles, limit 6
     - west input, scaling, two repeaters, east output. The same for all samples, one stage to spare
   * - Search load
     - 54.6%, limit 55%
     - 6 PSS x 32 cycles = 192 of 351.5625 cycles per instant
   * - Memory BIST
     - about 9,000 cycles, limit 50,000
     - 10 x 256 = 2,560 cycles of March C- plus about 120 ``tck`` cycles of TAP access at 54 ``clk`` cycles each

SLVT cells may be at most 35% of all cells, so LVT is the base flavour and SLVT is used only on paths that need
it. Timing closes in all modes at the slow corner with OCV, and hold also at the fast corner. Figures that
rest on the typical-only macro view are estimates.

``LANES`` is 32. The architecture accepts 8 to 32 in steps of eight after trial synthesis. Eight lanes take
about 45% of the cells off, but the streams are then searched in turn (section Correlation).


Speed grades
============

One layout, with one outline, pin plan, macro placement, floorplan and set of modes, is signed off twice: at
1.35 GHz (configuration ``sftd``, ``clk`` at 740.7 ps) and at 1.5 GHz (``sftd_1500``, ``clk`` at 666.7 ps) in
``func`` and ``mbist``. Scan shift and capture stay at 100 MHz, and ``pclk`` and ``tck`` are unchanged in both.
Every port budget is given in ns and is the same in both grades, so at 1.5 GHz the west inputs keep about
330 ps inside the block and the east outputs and ``rpt_ready`` about 260 ps. The layout is built against the
1.5 GHz constraints. Every setup check of the 1.35 GHz grade then has 74 ps more, and its hold checks are the
same.

The block's function is the same in both grades. Only the cycles between strobes differ (351.5625 or
390.625 an instant), with ``PHASE_SCALE`` at 2983 or 2684. The search load falls from 54.6% to 192 / 390.625 =
49.2% at 1.5 GHz.

Lane accumulate
---------------

Timed against 666.7 ps, the released layout misses setup by up to 62 ps at SS. Its worst path is a lane's
accumulate, from a product register through the 18-bit sum into ``acc_q``. It is a chain of full-adder carries
and then majority carries, because synthesis against 740.7 ps built a carry network just wide enough for that
clock. The loop must stay one cycle long. The two forms considered are the following, with figures from
synthesis of one lane at SS against each clock (run lane-synth, no wires):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Lane
     - Resolved accumulator, 740.7 ps
     - Resolved accumulator, 666.7 ps
     - Carry-save accumulator, 666.7 ps
   * - Cells, one lane
     - 580
     - 589
     - 684
   * - Flip-flops, one lane
     - 108
     - 108
     - 144
   * - Cell area, one lane
     - 83.4 um2
     - 84.2 um2
     - 99.1 um2
   * - Worst path in synthesis, slack
     - a product, +1.4 ps
     - a product, +0.2 ps; the accumulate loop +5.0 ps
     - a product, +9.0 ps; the accumulate loop +144.6 ps
   * - 32 lanes
     - 18,560 cells, 3,456 flip-flops
     - 18,848 cells, 3,456 flip-flops
     - 21,888 cells, 4,608 flip-flops, and 64 resolving 18-bit adders

The carry-save form keeps sum and carry words of 18 bits each and adds both products in a 4:2 compressor, so
its loop is two full adders deep. It costs 36 flip-flops a lane (1,152 for 32 lanes), and every lane then needs
an 18-bit resolving add, carry out dropped, before its value is sign-extended into the group tree (design review
DR-15). That add would sit in front of the tree's first level, which already lies within 10 ps of the 666.7 ps
clock after placement, so the tree would need a further register stage and the peak timing one cycle more.
Sum and carry words kept at the tree's 21 bits would need no resolving add in the lane, but six more
flip-flops a lane and a first tree level of 16 words instead of 8, and the same tree would then be too deep.

The resolved accumulator is kept, and synthesis builds its carry network against the 1.5 GHz clock. In the
signed-off layout (run flow-1500-4) the accumulators' worst setup slack is +15.4 ps after placement, with the
interpolation divider, the group trees and the lane products within 2.1 ps of it, and +19.4 ps after
routing, where the report queue's input (+11.0 ps), the group trees and the ID detector come first. The
accumulate is then one limit among several, and the carry-save form would buy slack on one class of paths for
1,152 flip-flops, 64 adders and a cycle of peak latency. The lane RTL, its flip-flops and its cycle timing are
the released ones.

Report queue
------------

``rpt_ready`` is the one input that does not end at a register beside its pin. With 370 ps of input delay it
has about 260 ps inside the block at 1.5 GHz. In the released queue it decides whether the entries shift, so it
selects the next content of all 261 flip-flops through about eight levels of logic, and the routed path also
carries a hold delay cell that serves the short paths between neighbouring entries. Timed against 666.7 ps,
the released layout misses on this path by 52 ps (run baseline-1500), and a layout synthesized for 666.7 ps
still misses by 0.4 ps at sign-off after the ECO (run flow-1500-2).

The queue therefore takes ``rpt_ready`` into as few flip-flops as it can. The port is driven by registers
(``rpt_valid``, ``rpt_data``). When the head is taken, ``rpt_ready`` sets a flag and picks the port registers'
next value between two values that are ready from registered state: the current head with any push, and the
entry behind it. The entries shift one cycle later, on the flag. A push that meets a full queue whose head is
taken in the same cycle goes to a fifth entry, which that shift brings into the four. ``rpt_ready`` then
reaches 68 flip-flops through one gate and the select (the port registers, the flag, the drop count and the
fifth entry's valid bit) and no entry's data. The queue holds 392 flip-flops instead of 261.

The queue's behaviour at its ports is unchanged in every cycle: valid flag, drop count, and the report data
while a report is valid. A proof by property-directed reachability against the released text shows it
(``tests/formal/report_queue.sby``, run by ``tests/test_report_queue_proof.py``, which also shows a broken
copy failing the proof).

Closure at 1.5 GHz
------------------

The flow synthesizes, places and repairs against the 1.5 GHz constraints, and an ECO stage on the routed
database ends the last setup misses by threshold swaps alone, which move no cell and no wire. SLVT stays
within 35% of the cells. The drop budget is kept by the grid of release 1.0: its drop of 1.94% on VSS at
170.1 mW (release-3), scaled by 1.5 / 1.35 for the dynamic power, gives about 2.16%, under the 2.4% at peak,
and sign-off reads 2.16% on VSS at 184.2 mW on the layout of both grades (run signoff-4).

Test access
===========

Scan has 16 chains stitched in placement order, with lengths within one flop. A chain may step between the
``clk`` and ``pclk`` domains through a lockup latch. The TAP, its data registers and the first stage of each
synchronizer are not scanned. ``scan_en`` is the shift enable and the test enable of the clock gates. While the
TAP holds the SCAN instruction, ``scan_mode`` bypasses the reset synchronizers and holds the macros'
``ce_in`` low, so scan does not write a macro.

The TAP implements the IEEE 1149.1 state machine with IDCODE, BYPASS and two private instructions, SCAN and
MBIST. Boundary scan belongs to the chip TAP. ``jtag_tdo`` is launched on the rising edge of ``tck``, and the
chip TAP retimes it to the falling edge.

Memory BIST runs March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0) with all-0 and all-1
data, one operation a cycle, with one engine for each macro size and all four engines at once. Each wrapper
compares the read data and keeps a sticky fail bit. The deepest macros have 256 words, so a run takes
2,560 cycles plus the pipeline. The TAP starts a run and reads done and the 21 fail bits. BIST destroys the
memory contents, so the core must be reset before functional use.

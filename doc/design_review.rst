=============
Design review
=============

Before design work the plan was reviewed by reviewers who had no part in it and who worked from the
requirements and the plan alone. Each finding below was shown with a concrete failing case, and the plan was
changed for every one. The specification and the interface specification hold the fixed design. The last
column names the bench run or the flow and sign-off run that covers the finding.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Candidates were served in arrival order. An NR PSS at ``s = 10,000`` is queued first and holds the ID
       detector until its PBCH symbols are written (about instant 11,077). An LTE FDD PSS on another stream at
       10,200 waits behind it, and its SSS (from 9,926) is overwritten at instant 10,950, so the LTE cell is
       lost.
     - medium
     - Candidates are served by deadline. The FDD SSS is fetched at once (deadline ``s + 750``). An NR
       candidate waits in the queue until ``s + 1077``, when SSS and both PBCH symbols are in the window, and
       does not hold the FFT while it waits.
     - bench run two_streams
   * - DR-02
     - The LTE TDD SSS starts at ``s - 824``. With ``s = 5,000`` it starts at 4,176 and is overwritten from
       instant 5,200, before the peak is known at 5,256.
     - high
     - A duplex bit for each stream. For TDD the detector fetches the SSS of the next half frame and inverts
       its subframe decision.
     - bench run lte_tdd
   * - DR-03
     - ``frame_ref`` was stamped to a whole sample. With the pulse 176 cycles after a strobe, a peak 5,000
       samples later has a true offset of 79,992 in 1/16 sample, but the stamp gives 80,000 or 79,984. The
       bias is fixed, so voting cannot remove it.
     - medium
     - Ingest latches the cycles from the last strobe to the pulse, and timing converts them to 1/16 sample
       with ``PHASE_SCALE``.
     - bench runs lte_fdd, lte_tdd and nr_ssb, with ``frame_ref`` at several phases
   * - DR-04
     - After ``rst_n`` the first sweep reads 255 window words not written since reset. In simulation they are
       unknown and reach the peak compare, and in silicon they give false peaks.
     - medium
     - No peak until 258 instants are written after reset. Candidates whose symbols start before the first
       instant written after reset are dropped.
     - four-state reset simulation, bench run reset_core
   * - DR-05
     - A reset on one side of a ``clk``/``pclk`` handshake repeats or invents a transfer. ``rst_n`` alone clears
       the core's acknowledge while the APB side's request is still flipped, so a finished write is done
       again. ``presetn`` alone clears request and data, and the core writes 0 to address 0.
     - high
     - Each handshake is cleared at both ends while either reset is asserted, with each reset synchronized
       into the other domain. Core registers answer ``apb_slverr`` while the core is in reset. The minimum
       reset lengths cover both ends.
     - bench runs reset_core, reset_apb and reset_all
   * - DR-06
     - ``presetn`` alone clears a stream's scale register in the ``pclk`` domain while ingest samples it on
       ``clk``.
     - high
     - Every register that the core reads lives in the ``clk`` domain, is written through the handshake and is
       cleared only by ``rst_n``.
     - bench run reset_apb
   * - DR-07
     - Tracker macros keep valid entries through ``rst_n``. Row 0 holds 16 measurements at ``T``. After the
       reset a new cell takes row 0 and is measured at ``T'``, and the 15 stale entries win the vote. Power-up
       and an aborted BIST leave random valid bits the same way.
     - high
     - After ``rst_n`` the tracker clears all nine macros in 256 cycles, while measurements and table
       accesses wait. A row is also cleared when its cell is allocated.
     - bench run reset_core, signoff gatesim (netlists from random starts)
   * - DR-08
     - With ``tck`` stopped and ``trst_n`` low from power-up, a synchronized TAP reset never acts, and the
       unscanned instruction register may select scan or hand the macros to BIST.
     - high
     - The TAP state, instruction and mode registers are non-scan flops cleared asynchronously by
       ``trst_n``.
     - bench run reset_all, four-state reset simulation
   * - DR-09
     - With ``clk`` and ``pclk`` asynchronous in shift, a chain step between them is never timed. A ``pclk``
       edge 6 ns ahead of ``clk`` loses one bit at every crossing, and no report shows it.
     - high
     - In shift and capture both clocks come from one tester source with the same waveform and are timed
       together.
     - signoff slack in modes shift and capture, scan shift simulation through all chains
   * - DR-10
     - A 256x64 macro is 42 um tall, so four in a column take 168 um against a core height of 162 um. Eight
       window banks and the coefficient memory in one column take 219.6 um.
     - high
     - The tracker is three columns of three. The west macros are two blocks of 2 x 2 banks with the
       coefficient memory between them, with a 2.5 um halo and 10 um pin channels.
     - floorplan script and the CI floorplan check, signoff macros
   * - DR-11
     - ``jtag_tdo`` launched on the falling edge has 20 ns against a 20 ns output delay, less the clock
       latency and clock-to-output, so the slack is negative.
     - medium
     - ``jtag_tdo`` and ``jtag_tdo_en`` are launched on the rising edge, and the chip TAP retimes them to the
       falling edge (integration notes, section JTAG).
     - signoff slack on the JTAG ports, every mode
   * - DR-12
     - The lanes, about 60% of the cells, switch only during a sweep, so a run average is 0.73 of the sweep
       power, and 1.25 times it is only 0.91 of the true peak.
     - medium
     - The power window lies inside one sweep with the FFT and a vote running. The workload run prints it as
       ``peak_from_ns`` and ``peak_to_ns``, and the locked limits read those figures.
     - signoff power and ir, bench run workload (its assertion that the window lies inside a sweep)
   * - DR-13
     - The plan gave east outputs 371 ps. After 22 ps uncertainty and 5% derate they have about 330 ps, with
       the clock insertion delay inside it.
     - low
     - Output registers beside the east pins, and a small insertion delay at them.
     - signoff slack, sdc and clocks on ``fwd_*`` and ``rpt_*`` at the slow corner

Second review
=============

A second review of the fixed plan worked three more cases through it. The fixes are part of the
specification.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - Nothing expired old measurements or freed a cell. An NR cell that sends its SSB every 20 ms is measured
       at ``T`` in even periods. When it restarts in odd periods at ``T'``, the vote stays at 8 against 8 for
       ever.
     - high
     - At each period start the tracker invalidates the new period's slot in all 256 rows before any new
       measurement is written, and frees a cell once none of its 16 slots is valid. A measurement of a new cell
       with the table full is dropped and counted.
     - bench run alias_vote: a preloaded cell loses the new period's slot at the period start and reports 15
       votes, and a cell whose only valid slot is invalidated is freed and its row taken by a new cell
   * - R2-2
     - Candidates carried the frame offset, which does not locate their samples. An LTE FDD PSS at ``R - 100``
       (``R`` a reference) gets offset 38,300. The fetch then addresses ``R + 38,300 - 274``, which lies 38,400
       instants from the SSS, 512 modulo 1024.
     - high
     - A candidate carries its absolute time, a 16-bit instant and 4 fraction bits, and window addresses come
       from it. The frame reference is subtracted only after identification.
     - bench run lte_fdd, with an FDD cell whose PSS comes 100 instants before the first ``frame_ref``, and
       bench runs lte_tdd and reset_core (an NR PSS 140 instants before the first pulse)
   * - R2-3
     - After a core reset, cells were measured against a frame reference that had not come yet.
     - medium
     - After ``rst_n`` no peak is issued until the first ``frame_ref`` has been latched and 258 instants have
       been written.
     - bench run lte_fdd: the first ``frame_ref`` comes at instant 900, so the first PSS of three cells gives no
       peak and no report, and only their second PSS is reported

Power grid review
=================

The first routed layout missed the drop limit by a factor of three, so the grid was derived again from the drop
budget (the specification's power grid section). That change to the plan had its own review, by a reviewer who
had no part in it and worked from the requirements and the derivation. The reviewer recomputed the budget, the
currents and the spread, checked every width, spacing and via pitch against the kit's rule deck, ran the deck on
the grid's upper layers, counted the straps under every pad, and repeated the drop analysis on variants.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - Rails beside memories had no via stack. With the memory grid's halo equal to the placement halo, the
       layout tool removed the M2 to M5 stacks of the first rail beside some memories, which left nine rail
       segments of 24 to 46 um with no way up, for example VSS at y = 52.92 um from x = 13.3 to 37.6 um. The
       estimate's worst VSS point (13.6 mV) lay on that rail, 6.3 mV of it in the rail.
     - medium
     - The memory grid's halo is 1.5 um, inside the 2.5 um placement halo, so no stack is removed. The
       floorplan fails when the layout tool reports a rail left without vias. The estimate's worst VSS point
       falls to 13.5 mV, now at the north-west window bank.
     - the floorplan's grid check (fails on the earlier grid's log); the recorded sign-off run's drop analysis
   * - R3-2
     - The derivation gave M6 over the memories as an extra 0.416 um strap every 2.7 um (23% of the layer). The
       built grid drops the logic's M6 straps over the memories and keeps only the memory grid's, 15.4%.
     - low
     - The specification states the built share. The drop figures came from the built grid and stand.
     - the specification's power grid section
   * - R3-3
     - The derivation blamed VSS's larger drop on its 7 bumps carrying more current than the 8 VDD bumps. With
       the parity swapped on the same layout, VDD becomes the worse rail at 13.2 mV and VSS falls to 8.3 mV. The
       cause is that all four corner sites are VDD, so the north-west window bank is 56 um from its nearest VSS
       bump and 25 um from a VDD bump. The bump origin and parity were not in the integration notes either.
     - low
     - The specification gives the cause, and the integration notes state the bump sites and parity that the
       analysis assumed, with the swapped figure.
     - the specification's power grid section; the integration notes
   * - R3-4
     - The derivation gave 5.1 mW for each window bank. The sign-off power run gives 5.30 to 5.37 mW (3.80 to
       3.87 mW from the kit's view and the specification's 1.5 mW).
     - low
     - The specification uses 5.3 mW.
     - the specification's power grid section

The grid used for the layout of run grid-2 was built while this review went on. Its figures are in the run
record. The recorded sign-off run uses the grid with R3-1's fix.

Findings after the freeze
=========================

Reading the RTL against the surviving mutants and the specification after the freeze gave one more finding in
the design and one gap in the interface specification. The design finding changed the RTL, and the layout was
built again from it.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V-1
     - The detector checked each symbol fetch against the queue's deadline plus the symbol's offset. An NR job
       fetches its SSS first and its first PBCH symbol only after the SSS search, about 8,600 cycles later at the real strobe rate, and
       that symbol's offset is 0. A job that the queue started less than about 8,600 cycles before its deadline was
       dropped at that fetch although its samples were still in the window, against this specification's
       rule that a job started in time has 32 instants to finish its fetches. The drop also came after the
       DMRS search had started, which then waited for a pass that never came and ignored the next NR job's
       start, so the next NR cell of another PCI was searched with the old cell's sequences.
     - high
     - A fetch is late only once its first sample has been overwritten, 1024 instants after it was written.
       A start restarts the DMRS search from any state.
     - bench run nr_ssb: the NR job of PCI 401 waits behind two others and starts about 5,400 cycles before
       its deadline, and an NR cell of PCI 904 follows. The earlier RTL drops the first and reports the
       second with SSB index 1 for 2. The DMRS restart alone is shown only by a scratch build that pairs the
       earlier fetch check with the new DMRS search, since the fixed detector no longer drops that job
   * - V-2
     - The interface specification set no minimum spacing for ``frame_ref``. Twelve pulses two instants apart
       started ten periods, because a pulse that comes while an earlier one still waits for its sweep is merged
       with it.
     - low
     - The interface specification asks for pulses at least 1,024 ``clk`` cycles apart, far below the 10 ms
       frame of the real signal.
     - bench run apb_coef (pulses four instants apart)

The 1.5 GHz grade
=================

Two findings came with the plan for the faster grade (DR-14, DR-15). The changes for it, the lane decision and
the fast grade's workload were then reviewed before sign-off by a reviewer who had no part in them, from the
requirements and the changes alone. The review worked the report queue's cases by hand and in a simulation of
the released and changed queues side by side against a four-entry FIFO model (200,000 random cycles), and
drove the full-scale and DR-15 product patterns through a lane group. Findings that showed no fault (the
queue's function, the lanes' range, reset and scan) are left out of the table. The report queue that drives
its port from registers (R-2) was reviewed again in the same way, with a random simulation of both queues
against a FIFO model (ten seeds of 250,000 cycles, with resets in mid-traffic), which found no difference at
the ports; its findings are R-10 to R-13.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-14
     - The bench plays each case's strobe gaps in ``clk`` cycles. The workload holds gaps of 351 and 352 with
       ``PHASE_SCALE`` 2983, so run with ``clk`` at 666.7 ps it plays 4.27 Msps, and the fast grade's own
       settings would never run.
     - high
     - The fast grade has its own case set (``tests/cases/1500``), with the workload at 390 and 391 cycles an
       instant, ``PHASE_SCALE`` 2684 and the frame reference 196 cycles after its strobe, and its own design
       file runs it with ``clk`` at 666.7 ps. Real-time strobes then put every new LTE cell's report 362 cycles
       after its strobe, after the sweep, where no power window exists, so the workload's first cell is
       already held by the tracker at row 44 and reports 150 cycles after its strobe
     - bench run workload of ``sftd_1500``: search load 49.16%, power window in the sweep of instant 569
   * - DR-15
     - In carry-save form a lane with products -1 at tap 14, +1 at tap 15 and 0 after ends with
       ``S = C = 0x20000``. That is 0 modulo 2^18, but -262,144 if each word is sign-extended into the group
       sum, and a false peak follows.
     - high
     - The lane keeps its resolved 18-bit accumulator, so no redundant form reaches the tree (specification,
       section Speed grades). A lane sums at most 65,536 in magnitude and never wraps.
     - the lane and group RTL are release 1.0's, covered by its bench, mutants and equivalence; the review
       drove this pattern through a group in simulation
   * - R-2
     - The report queue restructured so that ``rpt_ready`` picks between precomputed next values came out of
       synthesis with enable flip-flops and 5 to 11 cells from ``rpt_ready`` (4 to 10 before). The routed
       path still missed by 49 ps, and 86 ps of it were two hold delay cells.
     - high
     - The change was withdrawn, and a layout of the released queue (run flow-1500-2) still missed by 0.4 ps
       at sign-off after the ECO. The queue now drives the port from registers and shifts its entries one
       cycle after a take, so ``rpt_ready`` reaches 68 flip-flops through one gate and a select
       (specification, section Speed grades)
     - the proof ``tests/formal/report_queue.sby`` of the ports against the released queue; run flow-1500-4;
       sign-off of ``sftd_1500``, check slack
   * - R-4
     - A report made while the queue is full is kept, not dropped, when ``rpt_ready`` takes the head in the
       same cycle. The interface specification gave only the drop.
     - low
     - The interface specification gives this outcome (sections Reports and the table of meetings)
     - no bench run: the locked bench holds ``rpt_ready`` low and then high, so it never makes this meeting
   * - R-7
     - The lane decision cited runs that had no record, and a finding (DR-15) that the review table lacked.
     - medium
     - Run records lane-synth, flow-1500-1 and flow-1500-2, and this section
     - runs/
   * - R-8
     - A carry-save form with 21-bit words, which needs no resolving add in the lane, was not weighed.
     - low
     - The specification names it with its cost: six more flip-flops a lane and a first tree level of 16 words
     - run lane-synth (by arithmetic, not synthesized)
   * - R-9
     - The fast workload's preload row was not explained, and the peak-power window of the fast grade now rests
       on that preloaded cell.
     - low
     - The case generator gives the range of rows that work (15 to 72) and why, and this table names the
       dependence
     - bench run workload of ``sftd_1500``, whose power-window checks fail if the report leaves the window
   * - R-10
     - While ``rpt_valid`` is 0, the new queue can show the word of a dropped report on ``rpt_data``, which the
       released queue never does, and the interface specification did not say that the data is free then.
     - low
     - The interface specification says that ``rpt_data`` is undefined while ``rpt_valid`` is 0
     - the proof compares data while a report is valid; the bench checks reports only while valid
   * - R-11
     - The queue's proof had one broken copy (the drop count) and compared the ports only after the reset had
       been released.
     - low
     - A broken copy of the data path fails the proof too, and the proof compares the ports in every cycle
       after the first
     - ``tests/test_report_queue_proof.py``
   * - R-12
     - A first version drove ``rpt_data`` through a select whose control fanned out to about 270 loads inside
       the 275 ps output budget, and left the east port without a register beside its pin.
     - medium
     - The port registers (``rpt_valid``, ``rpt_data``) take the select in front of them instead
     - run flow-1500-4: every ``rpt_*`` output has over 75 ps to spare, and ``rpt_ready`` reaches the port
       registers with +11.0 ps
   * - R-13
     - The text said that ``rpt_ready`` reaches no entry, while the fifth entry's valid bit is among the
       68 flip-flops it reaches.
     - low
     - The specification lists the 68 flip-flops
     - the specification, section Speed grades

Review of the memory clock gates
================================

The plan for release 1.2 gives each SRAM wrapper a clock gate in front of the macro's clock pin (specification,
section Power). It was reviewed before it was built by a reviewer who had no part in it, from the requirements,
the plan and the release 1.1 RTL. The two findings are below. The gates of the idle units' registers were
already in release 1.1 and were not changed.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-16
     - While the core reset is asserted the tracker clears row 0 of its nine macros, and it writes row 0 again
       in the first cycle after the reset. A gate enable register that resets to 0 closes the gate in both
       cycles, so row 0 keeps its old word. After a reset of the core alone in mid-traffic, the first new cell
       then finds that row and votes with its old slots, and reports where release 1.1 would wait for
       ``VOTE.vote_min`` votes.
     - high
     - The gate's enable is the macro's chip enable itself, which the tracker decodes from its registered
       state in every cycle, the reset's clear included. No enable register stands between them, so the
       gate is open in exactly the cycles in which the macro acts
     - ``make test-reset-row0``: case ``reset_row0`` of both grades on a bench of its own
       (``tests/bench/reset_row0_tb.sv``) resets the core after the cell in row 0 has reported, reads row 0 of
       all nine macros over APB and checks the first report after the reset (row 0, 2 votes, period 2). Its
       self-test fails the bench on a wrapper whose gate stays shut through the reset
   * - DR-17
     - The clock gate wrapper used the x1 integrated clock gate. Into a 25 fF macro clock pin it gives a
       268 ps rise at SS before any wire, against the macro's 227 ps limit, and a gated net with one sink
       gets no tree buffer.
     - high
     - The wrapper takes the cell's size as a parameter, and the memory wrappers use the x4 cell (72 ps at
       SS into the pin). In layout each gate stands beside its macro's clock pin and drives it alone
     - sign-off's slew check at SS (``electrical``), and ``flow/check_macro_clocks.py`` in ``make
       check-routed``, which reads each macro clock pin's slew in every mode at SS and FF against the limit.
       Run signoff-5: both pass, with at most 64.5 ps at SS and 32.2 ps at FF

Release 1.2 RTL and the functional ECO
======================================

After release 1.2 was signed off, its RTL was reviewed against the interface specification by a reviewer who
had no part in it. The reviewer read the requirements, both specifications, this table and the whole RTL (the
SSS and DMRS tables, the twiddle ROM and the FFT butterfly excepted), worked resets of each domain, APB traffic
during a search, a full tracker, held-back reports, the wrap of the frame reference, saturated input, BIST entry
and exit and scan values through it, and ran one RTL simulation of the whole block. That gave DR-18. The fix is
an ECO on the routed database of release 1.2, and a second reviewer read its plan together with the tracker,
ingest, the interface specification, the flow and the sign-off configurations, which gave DR-19 to DR-23. All
the fixes are part of release 1.3. Release 1.4 takes the fix into the RTL and lays the block out again from
synthesis, so the ECO's own targets named below (``make test-frame-ref-frozen``, ``make eco-span``, the ECO
configurations and the frozen check) run at commit 34b4578 and are no longer part of the build.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-18
     - With the tracker idle after its post-reset clear and one strobe, ``frame_ref`` high for two ``clk``
       cycles took the period counter from 1 to 3 in an RTL simulation, and a three-cycle pulse took it from 3
       to 5. In ``ST_IDLE`` the launch of the sweep cleared ``sweep_pending`` only when no ``ref_pulse`` came in
       the same cycle, so the second cycle of the pulse started a period of its own. A chip whose frame timer
       runs slower than ``clk`` gives such a pulse at every boundary. Then only 8 history slots are written,
       votes stop at 8, a ``VOTE.vote_min`` above 8 suppresses every report and the report's period field steps
       by 2. One-cycle pulses 1,024 cycles apart never meet it.
     - low for conforming pulses, high for a frame timer slower than ``clk``
     - ``sweep_pending`` is cleared in the last cycle of the sweep, and that clear wins over a ``ref_pulse`` in
       the same cycle (DR-19). The change is an ECO on the routed database of release 1.2 (DR-22)
     - bench ``frame_ref_tb`` at both grades (``make test-frame-ref``, and ``test-frame-ref-netlist`` on the
       ECO netlist). On the RTL of release 1.2 (``make test-frame-ref-frozen``) wide2, wide3, close, sweep100
       and sweep400 fail with "report period 2, expected 1" and the measurement in slot 2 instead of 1, and
       single and after pass
   * - DR-19
     - A fix in the launch cycle alone still splits a three-cycle pulse. With ``ref_pulse`` high in cycles T to
       T+2 at an idle tracker, T sets ``sweep_pending``, T+1 launches the sweep and clears it, and T+2, inside
       the sweep, sets it again. A second sweep follows about 515 cycles later and slot p+1 stays empty. Two
       one-cycle pulses 2 to about 514 cycles apart do the same.
     - high
     - A pulse that comes while the sweep runs, up to its last cycle, starts no period either, so
       ``sweep_pending`` is cleared when the sweep ends. The longest span from a pulse at the pin to the last
       cycle of its sweep is 799 cycles (specification, section Tracker and vote), 225 below the 1,024 that
       legal pulses keep. The closest pulses of a released case (``apb_coef``, 801 cycles apart) lie 2 beyond
       it and keep their outcome
     - patterns wide3, sweep100 and sweep400 of ``frame_ref_tb``. ``make eco-span`` checks the span against
       the closest pulses of every released case and measures it with a probe in the tracker: 799 at most in a
       directed bench, 518 in every released case of both grades. The released cases give the same model files
   * - DR-20
     - The locked bench can't play the ECO's test. Its case loader wants strictly increasing instants and
       drives one cycle an entry, so neither a three-cycle pulse nor two pulses in one instant can be written,
       and the design files of both grades already hold the sign-off command's limit of 12 runs.
     - medium
     - The test is a bench of its own (``frame_ref_tb``, which comes with the ECO's patch) as the DR-16 bench
       is, listed as an extra bench in both ECO configurations so that coverage and mutants see it. The model
       absorbs pulses the same way
     - the bench's runs on the patched RTL and the ECO netlist, and the sign-off runs of the ECO
       configurations (run signoff-6)
   * - DR-21
     - ``signoff/sftd_common.toml`` set ``[files]``. An ECO configuration that includes it and names the
       patched synthesis stops with SIGNOFF ERROR, because included files can't override each other.
     - medium
     - ``[files]`` moved into ``signoff/sftd.toml`` and ``signoff/sftd_1500.toml``, which changes no built
       file. The ECO configurations ``signoff/sftd_eco.toml`` and ``signoff/sftd_1500_eco.toml`` set their own,
       with a design file that names the patched copy
     - ``signoff validate`` of the four configurations, and the sign-off runs of the ECO configurations (run
       signoff-6)
   * - DR-22
     - The frozen final netlist holds clock, hold and repair buffers, resized cells and threshold swaps that no
       synthesis has. A change written from its gate-level difference to a fresh synthesis removes start
       cells, and one removed cell fails the frozen placement item.
     - medium
     - The change is taken from a proof of the frozen netlist against the patched RTL's synthesis, register by
       register, in which only the data of ``u_tracker.sweep_pending`` fails (of 33,642 compare points). A
       metal-only change was tried first. It rewired one or two pins of the two cells that feed the flip-flop
       alone (an AO221 and an inverter) to each of the 270 nets and tie levels that depend only on the
       registers and reset of the new next state, and no rewire computes it, because the sweep's end exists
       only inverted and no cell is free. Two new cells were therefore placed in free sites beside the
       flip-flop, a NOR2x1 (``sweep_pending`` and not reset) and an OA21x2 (the released next state or that,
       and not the sweep's end), in place of 3 and 4 fill cells. Six nets were routed again with no router
       violation. ``cells_removed`` and ``cells_moved`` are at most 0
     - the frozen check of each ECO configuration, which passes: ports, pins, pin order, outline, placement
       and clock tree kept, 2 cells added, none removed or moved, 6 nets rerouted. Equivalence of the ECO
       netlist with the patched RTL's synthesis in the sign-off runs of the ECO configurations (run signoff-6)
   * - DR-23
     - Ingest stamps the reference in every cycle in which ``frame_ref`` is high. A two-cycle pulse is
       stamped at its second cycle, which can move ``ref_frac`` by 1/16 sample against a one-cycle pulse at
       1.35 GHz, and a pulse absorbed 250 cycles after the first moves it by 11/16 sample although it starts no
       period.
     - low
     - None in the RTL. An edge detector would add a flip-flop, which the ECO may not add. The interface
       specification states that a wide pulse is stamped at its last cycle and that an absorbed pulse still
       moves the reference, and the model does the same
     - ``frame_ref_tb`` checks the report offset of every pattern against the model, including wide3, whose
       last cycle falls on the next strobe

The first reviewer also found that the interface specification gave ``bist_sel`` two ``clk`` edges to reach
the macros, where the synchronizer and the wrapper's ``sel_q`` take three. Only the text was wrong, and it now
says three.

Release 1.3 follow-up
=====================

Release 1.3 was checked against the requirements, the interface specification and its own sign-off
configuration once more, which gave DR-24 to DR-27. Their fixes are part of release 1.4, which is laid out
from synthesis.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-24
     - At the end of a BIST run done and the fail bits change in one ``clk`` cycle and crossed into ``tck`` as
       independent bits. Each path is bounded to one core period with no hold check, so the bits can reach
       the synchronizer up to about 740 ps apart. A ``tck`` edge between them shows done 1 with a fail bit
       still 0 for one ``tck`` cycle, and a capture in that cycle reads 0x00000001 for a failing macro. A
       tester that polls until done records a pass. No zero-delay simulation shows it.
     - high for a failing memory, though rare
     - The TAP keeps the previous synchronized sample and shows done only when both samples hold it, with the
       fail bits as the OR of the two. At most one ``tck`` sample mixes two runs, so at the end of a run the
       sample after it carries every fail bit, and at a start or a core reset done falls with the first
       sample that has it low
     - ``make test-bist-status``: every capture through the pins with each status bit on its own delay, skews
       up to a quarter of the ``tck`` period either way, the event swept over every ``tck`` cycle of the scan
       loop. Before the fix 1,232 of 1,207,908 captures showed done with the wrong fail bits, after it none.
       ``make test-bist-status-self-test`` runs it on a copy without the fix
   * - DR-25
     - With 8 or 16 lanes a stream was searched only at every 4/G-th position, so the three magnitudes of a
       peak lay 4/G positions apart while the interpolation assumes neighbours. A cell one position past a
       searched one was reported 15/16 sample early in every period, one three past 15/16 late, and an NR
       cell's SSB 0 between two searched positions was never reported.
     - medium (the planned 32 lanes are not affected)
     - With fewer than four groups the streams are visited in turn, 1,024 instants at a time, and each visit
       searches its streams at every position. The first two sweeps of a visit issue no peak. At 32 lanes
       the synthesized netlist is unchanged
     - ``make test-lanes``: one cell on each stream at positions 0 to 3 modulo 4, at 8, 16 and 32 lanes. Before
       the fix 8 and 16 lanes failed (23/16 and 7/16 sample, a cell never reported), after it every report is
       within 1/16 sample and every visited cell is reported. ``make test-lanes-self-test``
   * - DR-26
     - ``constraints/derate.sdc`` gave the macros twice the derate on their arcs with ``-cell_delay``, which
       leaves timing checks alone, so the macros' 50 ps setup and hold checks were taken at SS and FF with none
       of the margin that the integration notes claim.
     - medium
     - The macros' checks are derated with ``-cell_check``, 1.10 for setup and for hold. The flow closes the
       faster grade with it: setup repair on global routes and the hold repair after it keep 12 ps in hand,
       and the routed ECO reads the slow corner alone, as sign-off reads setup
     - the slack check of both grades in the sign-off runs of release 1.4
   * - DR-27
     - The written reason of the ``trst_n`` exception said that its release is held to recovery and removal,
       but func and mbist bound it with a maximum delay and no hold check, and give it no input delay on
       ``tck``.
     - low
     - The reason now gives the property that makes an untimed release safe: from Test-Logic-Reset the first
       ``tck`` edge after the release can change only state bit 0 and ``jtag_tdo``, with ``jtag_tdo_en`` at 0
     - ``make test-tap-release``, a proof of that property on ``sftd_tap`` for any inputs, and
       ``make test-tap-release-self-test``

Release 1.4 follow-up
=====================

Release 1.4 was checked against the requirements and its sign-off once more, which gave DR-28 and DR-29.
Their fixes are part of release 1.5, which is laid out from synthesis.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-28
     - With 24 lanes the correlator took a visit stride of 4/3, which rounds to 1, so group ``g`` served
       stream ``g`` in every sweep and stream 3 was never searched. A cell on stream 3, TDD or FDD, was never
       reported.
     - medium (the planned 32 lanes are not affected)
     - In the sweep of instant ``i`` group ``g`` serves stream ``(g + G * floor(i / 1024)) mod 4`` for every
       ``G``. Three groups cycle through four visits, and each stream is searched in three of them. At 32
       lanes the synthesized netlist is unchanged
     - ``make test-lanes`` at 8, 16, 24 and 32 lanes, with a second case of a lone FDD cell on stream 3.
       Before the fix both cases failed at 24 lanes with the stream 3 cell never reported, after it every
       visited cell is reported within 1/16 sample
   * - DR-29
     - The flow placed the port registers with the rest of the logic and bounded the clock tree's skew over
       all registers only. In release 1.4 ``frame_ref``'s input register stood mid-die on a leaf of BIST and
       register-file flops, 35.2 ps after the mean arrival at SS where the 1.5 GHz grade allows 33.3, and
       the ``fwd_data`` registers stood at the west edge, 200 um from their pins.
     - high for the 1.5 GHz grade
     - Every register on a west or east port path is moved to the core edge at its pin after the first
       placement and held there through timing-driven placement. Each bus keeps its pins together
     - ``make check-routed`` (each port register within 5% of the period of the mean arrival in every mode and
       corner, and within 20 um of its pin; on release 1.4's routed database it reports the register at
       +36 ps), and the clocks check of both grades in the sign-off runs of release 1.5

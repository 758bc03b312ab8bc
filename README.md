# Kazanlak-SFTD

Kazanlak-SFTD is the LTE/NR frame-timing difference meter of a small-cell sync chip. It takes four carrier
streams of 12-bit I/Q at 3.84 Msps on its west edge, forwards them scaled to 8 bits on its east edge in a fixed
five cycles, searches every sample position of every stream for the three LTE and three NR primary sync
signals, identifies each cell from its secondary sync symbol (and for NR its PBCH DMRS), and reports each
cell's frame start against the local 10 ms frame reference to 1/16 sample after a vote over 16 periods. It is
one flat ASAP7 block at 1.35 GHz with 21 SRAM macros, scan, memory BIST and a JTAG TAP.

![Placed layout](runs/place.png)

The placed layout: window banks and the coefficient RAM in the west third, the four lane groups in the middle,
the FFT pair and candidate RAM east of them, and the tracker's three columns of history and cell-table macros in
the east third.

## Targets and results

The block is **not signed off**. The whole sign-off run (signoff-1) passed 26 checks. It failed the static IR drop,
which misses by a factor of three, two constraint checks whose causes were mended during the run, and the record
of figures, which no clean run has written yet (see the run record).

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Search load, all four streams in real time | at most 55% | 54.62% | signoff-1 bench, 7fb36ed |
| Forward latency, west pin to east pin | at most 6 cycles, no spread | 5 cycles, spread 0 | signoff-1 bench, 7fb36ed |
| March C- on all 21 macros, TAP start to TAP reading done | at most 50,000 cycles | 4,918 cycles (bench); 6,919 in the final netlist's simulation | signoff-1 bench and gatesim; make sim on the route-5 netlist |
| Timing at SS with OCV in func, mbist, shift, capture; hold also at FF | slack at least 0 | passed: worst setup +2.0 ps, hold +8.8 ps over every mode and corner | signoff-1 slack, 99087c9 layout |
| Static IR drop at 1.25 x peak | 3% (2.4% at peak) | **7.9% VDD, 9.0% VSS** at 169.5 mW | ir-1, b9f8487 |
| SLVT share of cells | at most 35% | 7.8% after placement | place-1, d3dbe4f |
| 16 scan chains in placement order, within one flop, lockup latches | | 16 chains of 974 to 975, 14 lockup latches | route-5, 99087c9 |
| Cells (planned 80,000; LANES = 32) | ceiling 160,000 | 75,141 synthesized (74,952 without buffers and ties) | signoff-1 size, aa5bc49 RTL |
| Utilization at the start | 63% | 64.8% after legalization | place-1, d3dbe4f |
| Routing | no overflow, no violation, M1 to M7 | 0 overflow, 0 violations, signals on M2 to M7 | signoff-1 routing |
| DRC, LVS | no marker beyond a stock block's, no open or short | passed | signoff-1 drc, lvs |
| Coverage | 90% of lines and branches | 98.2% of lines, 97.2% of branches | signoff-1 coverage |
| Mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 17 of 20 | signoff-1 mutants |

## Status

RTL freeze is declared at commit aa5bc49 (the reset synchronizers' bypass as a kit cell was the last change);
later RTL changes need a reason from a report, a review finding or a failing test, and are recorded in `runs/`.

Closed: the specification, interface and review table, the reference model, the whole RTL at 32 lanes with all
21 macros, the self-checking testbench (12 runs) with mutants and coverage, the constraints of the four modes,
and the flow from synthesis through scan, clock trees, routing and GDS, with netlist simulations of scan shift,
reset and BIST. Open: the static IR drop (the grid must be strengthened over the macros and lane groups), and a
clean whole sign-off run on one build. Every open sign-off item stands in `signoff/pending` with its figure and
cause.

## Working with the repository

The project needs the installed sign-off command `signoff` (configuration in `signoff/sftd.toml`, which includes
the specification's locked limits `signoff/sftd.limits.toml`). Synthesis, place and route, simulation and
equivalence run on the team's tools; all that names them is in `tools/` (see `tools/README.rst`).

| Command | What it does |
|---|---|
| `make test` | the test command: model self-test, `signoff run --only lock,design,bench,mutants`, the flow at full size through routing and GDS with its floorplan, scan and routed checks, the equivalence of the routed netlist to the RTL, and `signoff run --early` on the placed DEF |
| `make flow` | synthesis, floorplan, scan, placement, clock trees, routing, GDS, their checks and pictures |
| `make signoff` | every stage from a clean checkout, the netlist simulations and their self-tests, the whole `signoff run` and the project's target checks |
| `python3 tests/gen_cases.py` | writes the bench's cases into `tests/cases/` from the reference model |

`build/` holds every result and is never committed. A stage is redone when the content of its inputs changes.
The block is flat, so there is no hierarchy to time flat. The hand-off views (routed DEF and database, GDS,
netlist, SDC by mode, scan description, netlist simulations of shift and BIST) are built under `build/sftd/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review table, integration notes |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the macro models for simulation |
| `model/` | the bit-accurate Python reference model |
| `tests/` | the case generator, its generated cases and the model's self-test |
| `tb/` | the top-level testbench |
| `sim/` | netlist simulations (scan shift, reset, BIST) and the project's target checks |
| `constraints/` | one SDC per mode (`func`, `shift`, `capture`, `mbist`) |
| `flow/` | floorplan, scan, placement, clock tree, routing, GDS and check scripts, and the flow's settings |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configuration, locked limits, drop-analysis feed points and the pending list |
| `runs/` | the run table and a record of each run that decided something |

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

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Search load, all four streams in real time | at most 55% | 54.62% | bench run workload, 73820a1 |
| Forward latency, west pin to east pin | at most 6 cycles, no spread | 5 cycles, spread 0 | bench run workload, 73820a1 |
| March C- on all 21 macros | at most 50,000 cycles | 4,918 cycles (RTL) | bench run mbist, 73820a1 |
| Cells (planned 80,000; LANES = 32) | ceiling 160,000 | 75,815 synthesized | synth-1, 2cc42f9 |
| SLVT share of cells | at most 35% | 7.8% after placement | place-1, d3dbe4f |
| Placed setup WNS at SS, func and mbist | within 5% of the period (-37 ps) | +12.4 ps (ideal clocks) | place-1, d3dbe4f |
| Utilization at the start | 63% | 64.8% after legalization | place-1, d3dbe4f |
| Timing closed in all modes at SS with OCV, hold at FF | slack >= 0 | not yet run (no clock tree or routing) | |
| Static IR drop | 2.4% at peak | not yet run | |
| 16 scan chains within one flop, lockup latches at domain steps | | 16 chains of 974 to 975, 12 lockups | place-1, d3dbe4f |
| March C- on the final netlist | at most 50,000 cycles | not yet run | |

## Status

Closed: the specification and interface, the review table, the reference model, the whole RTL at 32 lanes with
all 21 macros, the self-checking testbench (12 runs, all passing), the constraints of the four modes, and the
flow through floorplan, scan and placement on the designed floorplan.

Open: clock trees, routing, GDS and the full sign-off run in every mode, the netlist simulations of scan shift
and BIST, coverage, and the static IR-drop analysis. The block is not signed off. Every open sign-off item is
listed in `signoff/pending` (`tb/pending` for the bench) with its figure and cause.

## Working with the repository

The project needs the installed sign-off command `signoff` (configuration in `signoff/sftd.toml`, which includes
the specification's locked limits `signoff/sftd.limits.toml`). Synthesis, place and route, simulation and
equivalence run on the team's tools; all that names them is in `tools/` (see `tools/README.rst`).

| Command | What it does |
|---|---|
| `make test` | the test command: model self-test, `signoff run --only lock,design,bench,mutants`, the flow at full size through placement, `signoff run --early` on the placed DEF, and the floorplan check |
| `make flow` | synthesis, floorplan, scan, placement, the floorplan check and the layout pictures |
| `make signoff` | every stage from a clean checkout and the whole `signoff run` |
| `python3 tests/gen_cases.py` | writes the bench's cases into `tests/cases/` from the reference model |

`build/` holds every result and is never committed. A stage is redone when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review table, integration notes |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the macro models for simulation |
| `model/` | the bit-accurate Python reference model |
| `tests/` | the case generator, its generated cases and the model's self-test |
| `tb/` | the top-level testbench |
| `constraints/` | one SDC per mode (`func`, `shift`, `capture`, `mbist`) |
| `flow/` | floorplan, scan, placement and check scripts, and the flow's settings |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | the run table and a record of each run that decided something |

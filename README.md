# Kazanlak-SFTD

Kazanlak-SFTD is the LTE/NR frame-timing difference meter of a small-cell sync chip. It takes four carrier
streams of 12-bit I/Q at 3.84 Msps on its west edge, forwards them scaled to 8 bits on its east edge in a fixed
five cycles, searches every sample position of every stream for the three LTE and three NR primary sync
signals, identifies each cell from its secondary sync symbol (and for NR its PBCH DMRS), and reports each
cell's frame start against the local 10 ms frame reference to 1/16 sample after a vote over 16 periods. It is
one flat ASAP7 block with 21 SRAM macros, scan, memory BIST and a JTAG TAP, and one layout serves two speed
grades, with `clk` at 1.35 GHz or at 1.5 GHz.

![Power grid of the routed layout](runs/grid.png)

The routed layout's power grid below M9 (M8 straps, with M7 to M5 and the rails beneath) over the 21 memories:
window banks and the coefficient memory in the west third, the lane groups in the middle, the FFT pair and
candidate memory east of them, and the tracker's three columns of history and cell-table memories in the east
third. `runs/route.png` shows the signal routing.

## Release 1.5: port registers beside their pins, and every stream searched with 24 lanes

Release 1.5 adds two changes to release 1.4 (design review, DR-28 and DR-29) and lays the block out again from
synthesis:

- Every register on a west or east port path stands at the core edge beside its pin, and the pins of each bus
  stand together (specification, section Pins). The flow moves the registers there after the first placement
  and holds them through timing-driven placement. `make check-routed` holds each within 20 um of its pin and
  within 5% of the period of their mean clock arrival in every mode at both corners, and it fails on release
  1.4's routed database. The worst port register now lies 16.8 ps from the mean at SS, where release 1.4's lay
  35.2 ps from it and missed the 1.5 GHz grade's 33.3 ps.
- With 24 lanes the search cycles through four visits, and every stream is searched in three of them
  (specification, section Correlation). Before, stream 3 was never searched. At 32 lanes the synthesized
  netlist is unchanged.

Each change has a test that failed before it (`make test-cases`, `make check-routed`,
`runs/2026-12-28-port-registers.rst`). The outline, the macro placement and the power grid are release 1.2's
and every pin stays on its edge, but the pins' positions along the edges moved (integration notes, section
Outline and pins). `runs/place.png` shows the placement with the pin groups.

The figures below come from the recorded sign-off run signoff-8 (a fresh clone of 416b9ac with an empty
`build/`, `make signoff SIGNOFF_FLAGS=--record`, exit 0; `runs/2026-12-28-signoff-8.rst`), which gave **SIGNOFF
PASS** for both grades, 29 checks each. The commits after 416b9ac change documents and records only. The
release run (`--release`) was not made.

| Target | Limit | 1.35 GHz (`sftd`) | 1.5 GHz (`sftd_1500`) | Run |
|---|---|---|---|---|
| BIST status through the TAP | a capture that shows done carries the finished run's fail bits | 0 of 1,207,908 captures wrong with skew between the bits (1,232 on release 1.3's TAP) | the same RTL | tests-1, signoff-8 test-cases |
| Reports with 8, 16 and 24 lanes | within the interpolation of the frame start, every visited cell reported | 8, 16, 24 and 32 lanes within 1/16 sample, stream 3 at 24 lanes too (never reported before) | the same RTL | tests-2, signoff-8 test-cases |
| Frame reference bench | one period for each pulse pattern that the interface states | 7 patterns pass on the RTL and on the netlist with SS delays (wide2 also with FF delays) | the same at 666.7 ps | signoff-8 |
| Peak power in the specification's window | at most 144.2 mW and 156.5 mW | 126.15 mW | 134.34 mW | signoff-8 power |
| Average power, end of the coefficient load to the end of the workload run | at most 109.8 mW and 117.4 mW | 86.22 mW | 87.81 mW | power-3 on signoff-8's build (`signoff/measure/`, a measurement that signs off nothing) |
| Search load, all four streams in real time | at most 55% | 54.62% | 49.16% | signoff-8 bench |
| Forward latency, west pin to east pin | at most 6 cycles, no spread | 5 cycles, spread 0 | 5 cycles, spread 0 | signoff-8 bench |
| March C- on all 21 macros | at most 50,000 cycles | 4,918 cycles in the bench; 2,576 from start to done in the final netlist at SS and FF delays | 5,466 in the bench; 2,576 in the netlist | signoff-8 bench and netlist simulations |
| Timing at SS with OCV in func, mbist, shift, capture; hold also at FF | slack at least 0 | setup +95.6 ps, hold +4.6 ps, 90 of 90 items | setup +21.6 ps, hold +4.6 ps, 90 of 90 items | signoff-8 slack |
| Clocks: port registers within 5% of the period of the mean arrival | 37.0 ps and 33.3 ps | 16.8 ps at SS, 44 of 44 items | 16.8 ps at SS, 44 of 44 items (release 1.4: 35.2 ps, missed) | signoff-8 clocks |
| Static IR drop at peak | at most 2.4% per rail | 1.28% VDD, 2.02% VSS | 1.39% VDD, 2.19% VSS | signoff-8 ir (estimates: typical-only memory views) |
| SLVT share of cells | at most 35% | 12.0% | 12.0% | signoff-8, make check-targets |
| Scan chains | 16, within one flop, lockup latches | 16 chains of 982 to 983 flops, 14 lockup latches, shifted at SS and FF delays | the same layout | signoff-8 build and simulations |
| Die area | at most 39,700 um2 | 39,676 um2, 66.3% utilization | the same layout | signoff-8 goals |
| Cells | ceiling 160,000 | 76,817 synthesized; 87,467 placed | the same | signoff-8 size |
| Routing, DRC, LVS | no overflow or violation, no marker beyond a stock block's, no open or short | passed | passed | signoff-8 routing, drc, lvs |
| Coverage | 90% of lines and branches | 98.2% of lines, 97.3% of branches | the same | signoff-8 coverage |
| Mutants | 85% of all, 70% in control logic | 90% (27 of 30), 90% (18 of 20) | the same | signoff-8 mutants |
| DR-16 bench (reset_row0) | passes | on the RTL and the final netlist (no delays) | at 666.7 ps too | signoff-8 |

Open: nothing in the sign-off command's checks. Hold at FF fell from +8.3 ps to +4.6 ps against release 1.4.
The timed netlist runs of the benches and of BIST leave out the sampling checks of the synchronizers' first
flops, whose inputs come from free-running clocks. The test command (`.ci/run`) passed from a fresh clone of
2edb04a with an empty `HOME` under `env -i` (run ci-3), but it ran at low priority beside signoff-8 and took 95
minutes, so its time alone was not measured after the 24-lane cases and the port register check were added.

## Release 1.4: one layout from synthesis with the BIST status rule, the search with fewer lanes and the memories' check derate

Release 1.4 (6dde2c4) took release 1.3's frame reference fix into the RTL, added four changes (design review,
DR-24 to DR-27: the BIST status rule, the visits with 8 and 16 lanes, the memories' check derate and the
`trst_n` reason) and laid the block out from synthesis (`runs/2026-12-28-follow-up.rst`). In its recorded run
signoff-7 the 1.35 GHz grade passed and the 1.5 GHz grade missed the port register skew by 1.9 ps
(`runs/2026-12-28-signoff-7.rst`). Release 1.5 replaces its layout.

## Release 1.3: functional ECO, one period for each frame reference pulse

Release 1.3 (34b4578) made the frame reference fix (DR-18) as an ECO on release 1.2's routed database: 2 cells
added beside `u_tracker.sweep_pending`, 6 nets routed again, nothing removed or moved. Both ECO configurations
gave SIGNOFF PASS in run signoff-6 with release 1.2's figures (`runs/2026-12-27-eco.rst`,
`runs/2026-12-27-signoff-6.rst`, `runs/eco.png`). Its release run was not made, and release 1.4 replaces its
layout with one from synthesis. The ECO's patch, change and layout scripts stay in `eco/` and run at 34b4578.

## Release 1.2: power recovery, memory clocks gated

Release 1.2 is commit 17fa58c, and it replaces release 1.1 (61323ed) as the block's release. Since 22451ea its
RTL and layout differ from release 1.1's: each SRAM's clock passes through a clock gate that opens only in
cycles in which the macro is read or written (specification, section Power), and the flow puts each gate
beside its macro's clock pin. The outline, the pins, the macro placement and the floorplan are release 1.1's.
The figures in the table below come from the recorded sign-off run signoff-5 (a fresh clone of 39a8c13 with
an empty `build/`, `make signoff SIGNOFF_FLAGS=--record`), which gave **SIGNOFF PASS** for both grades, and
for the average power from the measurement runs power-base (release 1.1's layout) and power-1 (the gated
layout, whose build signoff-5 repeats byte for byte). The commits after 39a8c13 change the test command, the
target check's utilization figure and the documents (`runs/2026-12-27-power-base.rst`,
`runs/2026-12-27-power-1.rst`, `runs/2026-12-27-signoff-5.rst`).

The release run (release-6: `make signoff SIGNOFF_FLAGS=--release` in a fresh clone with an empty `build/`,
whose stages were built at 75fc5db and which was then brought to 17fa58c, the same build inputs with the
records of signoff-5) gave **SIGNOFF PASS** for both grades, 30 checks each with the record at 21 of 21, every
target met and nothing listed as open. Every sign-off figure of both grades equals signoff-5's, and the
final DEF and the hand-off views are byte for byte the same (`runs/2026-12-27-release-1.2.rst`).

| Target | Limit | 1.35 GHz (`sftd`) | 1.5 GHz (`sftd_1500`) | Run |
|---|---|---|---|---|
| Peak power in the specification's window | at most 144.2 mW and 156.5 mW, 15% below release 1.1 | 127.17 mW (release 1.1: 169.65 mW) | 135.49 mW (release 1.1: 184.16 mW) | signoff-5 power; release 1.1: power-base |
| Average power, end of the coefficient load to the end of the workload run | at most 109.8 mW and 117.4 mW, 25% below release 1.1 | 86.80 mW (release 1.1: 146.39 mW) | 88.42 mW (release 1.1: 156.58 mW) | power-1; release 1.1: power-base (`signoff/measure/`, a measurement that signs off nothing) |
| Search load, all four streams in real time | at most 55% | 54.62% | 49.16% | signoff-5 bench |
| Forward latency, west pin to east pin | at most 6 cycles, no spread | 5 cycles, spread 0 | 5 cycles, spread 0 | signoff-5 bench |
| March C- on all 21 macros, TAP start to TAP reading done | at most 50,000 cycles | 4,918 cycles in the bench; 2,576 from start to done in the final netlist at SS and FF delays | 5,466 cycles in the bench; 2,576 from start to done in the final netlist at SS and FF delays | signoff-5 bench and netlist simulations (at 740.7 and 666.7 ps) |
| Timing at SS with OCV in func, mbist, shift, capture; hold also at FF | slack at least 0 | setup +86.6 ps, hold +9.4 ps, 90 of 90 items | setup +12.6 ps, hold +9.4 ps, 90 of 90 items | signoff-5 slack |
| Static IR drop at 1.25 x peak | 3% (2.4% at peak) | 1.25% VDD, 1.93% VSS at 127.2 mW | 1.35% VDD, 2.09% VSS at 135.5 mW | signoff-5 ir (estimates: typical-only memory views) |
| SLVT share of cells | at most 35% | 14.8% (one layout) | 14.8% | signoff-5 build, make check-targets |
| 16 scan chains in placement order, within one flop, lockup latches | | 16 chains of 982 to 983 flops, 12 lockup latches, shifted at SS and FF delays | the same layout | signoff-5 build and simulations |
| Die area (outline fixed at RTL freeze) | at most 39,700 um2 | 39,676 um2; 66.1% of the 37,940 um2 core is cells, tap cells and macros | the same layout | signoff-5 goals |
| Cells (planned 80,000; LANES = 32) | ceiling 160,000 | 76,763 synthesized | the same netlist | signoff-5 size |
| Routing | no overflow, no violation, signals on M1 to M7 | 0 overflow, 0 violations, signals on M2 to M7 | the same layout | signoff-5 routing |
| DRC, LVS | no marker beyond a stock block's, no open or short | passed | passed | signoff-5 drc, lvs |
| Coverage | 90% of lines and branches | 98.2% of lines, 97.2% of branches | 98.2% of lines, 97.2% of branches | signoff-5 coverage |
| Mutants | 85% of all, 70% in control logic | 90% (27 of 30), 90% (18 of 20) | 90% (27 of 30), 90% (18 of 20) | signoff-5 mutants |

Open: nothing in the sign-off command's checks. The drop fell less than the power, because its worst points are the
window banks, which are accessed in every cycle of the peak window. The reset_row0 bench (`make
test-reset-row0`) covers the review's finding on row 0 of the tracker's macros (design review, DR-16). The memory timing, power and drop still rest on the kit's typical-only memory views and are
estimates. Five mutants survive the bench (`model/README.rst`, section Mutants).

## Release 1.1: both grades on one layout

Release 1.1 is commit 61323ed, and release 1.2 replaces it as the block's release. It signs off one layout at two speed grades, `sftd` with `clk` at 1.35 GHz and
`sftd_1500` at 1.5 GHz, and every figure in the table below comes from that commit's RTL and layout. The 1.5 GHz
grade brought a new report queue, which takes the late `rpt_ready` into 68 flip-flops instead of 261, and a
flow that synthesizes, places and repairs against 666.7 ps, repairs setup again after legalization and ends
with an ECO stage of threshold swaps (specification, section Speed grades).

The release run (release-5: `make signoff SIGNOFF_FLAGS=--release` in a fresh clone of 61323ed with an empty
`build/`) rebuilt every stage from synthesis to GDS, the hand-off views of both grades and the netlist
simulations, BIST among them with the layout's delays at both grades' periods, and gave **SIGNOFF PASS** for
both grades, 30 checks each, with every target met and nothing listed as open. Every sign-off figure of both
grades equals that of the release run of ba2a9ba before it (release-4) and of the recorded run signoff-4 (a
fresh clone of f79e623). Their builds are the same; the commits between them add the 1.5 GHz grade's timed
BIST simulations, a test, the model's notes and the records (`runs/2026-12-26-signoff-4.rst`,
`runs/2026-12-26-release-1.1.rst`).

| Target | Limit | 1.35 GHz (`sftd`) | 1.5 GHz (`sftd_1500`) | Run |
|---|---|---|---|---|
| Search load, all four streams in real time | at most 55% | 54.62% | 49.16% | release-5 bench |
| Forward latency, west pin to east pin | at most 6 cycles, no spread | 5 cycles, spread 0 | 5 cycles, spread 0 | release-5 bench |
| March C- on all 21 macros, TAP start to TAP reading done | at most 50,000 cycles | 4,918 cycles in the bench; 2,576 from start to done in the final netlist at SS and FF delays | 5,466 cycles in the bench; 2,576 from start to done in the final netlist at SS and FF delays | release-5 bench and netlist simulations (at 740.7 and 666.7 ps) |
| Timing at SS with OCV in func, mbist, shift, capture; hold also at FF | slack at least 0 | setup +83.0 ps (func and mbist at SS), hold +9.3 ps (FF), 90 of 90 items | setup +9.0 ps, hold +9.3 ps, 90 of 90 items | release-5 slack |
| Static IR drop at 1.25 x peak | 3% (2.4% at peak) | 1.27% VDD, 1.98% VSS at 169.6 mW | 1.37% VDD, 2.16% VSS at 184.2 mW | release-5 ir (estimates: typical-only memory views) |
| SLVT share of cells | at most 35% | 11.7% (one layout) | 11.7% | release-5 build, make check-targets |
| 16 scan chains in placement order, within one flop, lockup latches | | 16 chains of 982 to 983 flops, 12 lockup latches, shifted at SS and FF delays | the same layout | release-5 build and simulations |
| Die area (outline fixed at RTL freeze) | at most 39,700 um2 | 39,676 um2; 66.2% of the 37,940 um2 core is cells, tap cells and macros | the same layout | release-5 goals |
| Cells (planned 80,000; LANES = 32) | ceiling 160,000 | 78,281 synthesized | the same netlist | release-5 size |
| Routing | no overflow, no violation, signals on M1 to M7 | 0 overflow, 0 violations, signals on M2 to M7 | the same layout | release-5 routing |
| DRC, LVS | no marker beyond a stock block's, no open or short | passed | passed | release-5 drc, lvs |
| Coverage | 90% of lines and branches | 98.2% of lines, 97.2% of branches | 98.2% of lines, 97.2% of branches | release-5 coverage |
| Mutants | 85% of all, 70% in control logic | 87% (26 of 30), 90% (18 of 20) | 87% (26 of 30), 90% (18 of 20) | release-5 mutants |

Open: nothing in the sign-off command's checks. The memory timing, power and drop rest on the kit's
typical-only memory views and are estimates. The 1.5 GHz grade's setup margin is +9.0 ps, on `rpt_ready` into
the port register `rpt_data[29]`. Six mutants survive the bench: five change nothing at the block's ports,
and survivor 2, in the report queue, changes them only when a report meets a full queue in the cycle in which
its head is taken, which the locked bench never does; the queue's proof fails on it (`model/README.rst`,
section Mutants).

## Release 1.0

Release 1.0 signs off the 1.35 GHz grade alone, at commit bae4945, with release 1.0's RTL and layout; every
figure in this section comes from that commit. Release 1.1 replaces it as the block's release. The release run (release-3: `make signoff
SIGNOFF_FLAGS=--release` in a fresh clone of bae4945 with an empty `build/`) rebuilt every stage from synthesis
to GDS, the hand-off views and the netlist simulations, and gave **SIGNOFF PASS** with every target met and
nothing listed as open. Its figures equal those of the recorded run signoff-3 (a fresh checkout of 67ce722, the
same design). Since that run the layout tool's own commands have moved behind procs in `tools/`, with a
byte-identical final DEF, and the hand-off SPEF is extracted as sign-off extracts, so that it equals sign-off's
parasitics and the Liberty models follow them (`runs/2026-12-26-handoff-spef.rst`). An earlier release run at
a1ca228 (release-2) had delivered the layout tool's SPEF, whose FF model asked up to 6.9 ps less hold at the APB
address inputs.

| Target | Limit | Result | Run |
|---|---|---|---|
| Search load, all four streams in real time | at most 55% | 54.62% | release-3 bench |
| Forward latency, west pin to east pin | at most 6 cycles, no spread | 5 cycles, spread 0 | release-3 bench |
| March C- on all 21 macros, TAP start to TAP reading done | at most 50,000 cycles | 4,918 cycles in the bench; 2,576 from start to done in the final netlist at SS and FF delays | release-3 bench and simulations |
| Timing at SS with OCV in func, mbist, shift, capture; hold also at FF | slack at least 0 | worst setup +11.7 ps (func and mbist at SS), worst hold +9.0 ps (FF), 90 of 90 items | release-3 slack |
| Static IR drop at 1.25 x peak | 3% (2.4% at peak) | 1.27% VDD, 1.94% VSS at 170.1 mW (estimate: typical-only memory views) | release-3 ir |
| SLVT share of cells | at most 35% | 8.6% | release-3 layout, make check-targets |
| 16 scan chains in placement order, within one flop, lockup latches | | 16 chains of 974 to 975 flops, 14 lockup latches, shifted at SS and FF delays | release-3 layout and simulations |
| Die area (outline fixed at RTL freeze) | at most 39,700 um2 | 39,676 um2, 65.0% utilization after routing | release-3 goals |
| Cells (planned 80,000; LANES = 32) | ceiling 160,000 | 75,101 synthesized | release-3 size |
| Routing | no overflow, no violation, signals on M1 to M7 | 0 overflow, 0 violations, signals on M2 to M7 | release-3 routing |
| DRC, LVS | no marker beyond a stock block's, no open or short | passed | release-3 drc, lvs |
| Coverage | 90% of lines and branches | 98.2% of lines, 97.2% of branches | release-3 coverage |
| Mutants | 85% of all, 70% in control logic | 90% (27 of 30), 90% (18 of 20) | release-3 mutants |

The RTL changed once after the freeze (5675fa9): the ID detector dropped an NR job that started in the last
8,600 cycles before its deadline and then searched the next NR cell with stale DMRS sequences (design review
V-1). The bench case `nr_ssb` shows it, and the layout was built again from synthesis. The run records are in
`runs/` (`runs/2026-12-26-release.rst` for this release).

Closed: the specification, interface and review tables, the reference model, the RTL at 32 lanes with all 21
macros, the self-checking testbench with mutants and coverage, the constraints of the four modes, the flow from
synthesis through scan, clock trees, routing and GDS with a power grid sized from the drop budget, netlist
simulations of scan shift, reset and BIST (shift and BIST also with the layout's delays at SS and FF), the scan
and BIST descriptions, the hand-off views and the integration notes. Open: nothing in the sign-off command's
checks. The memory timing, power and drop rest on the kit's typical-only memory views and are estimates. Five
mutants survive the bench, none of which can show at the block's ports (`model/README.rst`, section Mutants).

## Working with the repository

The project needs the installed sign-off command `signoff`. Each grade has its configuration:
`signoff/sftd.toml` (1.35 GHz) and `signoff/sftd_1500.toml` (1.5 GHz). Each includes the specification's locked
limits of its name (`signoff/*.limits.toml`) and the tables that both share (`signoff/sftd_common.toml`).
Synthesis, place and route, simulation and equivalence run on the team's tools; all that names them is in
`tools/` (see `tools/README.rst`). The proof of the TAP's `trst_n` release needs SymbiYosys (`sby`).

| Command | What it does |
|---|---|
| `make test` | the test command: the model's self-test and the report queue's proof, then side by side `signoff run --only lock,design,bench,mutants` of both grades, the project's own benches and proofs (`make test-cases`), and the flow at full size through routing, the threshold ECO and GDS with its floorplan, scan, routed, port register and SRAM clock checks, the equivalence of the routed netlist to the RTL, and `signoff run --early` of both grades on the placed DEF |
| `make flow` | synthesis, floorplan, scan, placement, clock trees, global and detailed routing, the threshold ECO, GDS, their checks and pictures, all against the 1.5 GHz constraints |
| `make signoff` | every stage from a clean checkout with the hand-off views, checks, simulations and benches, the whole `signoff run` of each grade, one after the other, beside the netlist's timed runs of the reset_row0 and frame reference benches, and the project's target checks (`SIGNOFF_FLAGS=--record` or `--release`) |
| `make test-cases` | the project's benches and proofs, each with a self-test on a broken copy where it must fail: reset_row0 (a core reset with a cell in row 0 of the tracker), frame_ref (wide and close `frame_ref` pulses), lanes (one cell on each stream, and a lone cell on stream 3, at 8, 16, 24 and 32 lanes), bist_status (BIST done and fail through the TAP with skew between the bits) and the proof of the TAP's `trst_n` release |
| `make test-frame-ref-netlist` | the frame reference bench on the routed netlist with the layout's delays (`test-reset-row0-netlist` likewise, without delays) |
| `python3 power/window.py DIR` | writes the average-power measurement configurations `signoff/measure/*_average.toml` from a run of the locked bench, and each macro's access counts into `DIR`; `signoff run signoff/measure/sftd_average.toml --only power --out DIR` then measures, and signs off nothing |
| `make ir-study` | the static drop of one rail on a layout, for sizing the grid (`flow/ir_split.py` splits it by level) |
| `python3 tests/gen_cases.py [--grade 1500]` | writes the bench's cases from the reference model: the 1.35 GHz grade's into `tests/cases/`, the 1.5 GHz grade's into `tests/cases/1500/`; `tests/gen_lanes.py` writes the lanes cases |

`build/` holds every result and is never committed. A stage is redone when the content of its inputs changes.
The block is flat, so there is no hierarchy to time flat. The hand-off views are built under `build/sftd/`: the
routed database, DEF and GDS (`final/`); in `handoff/` the LEF abstract, Liberty models at SS and FF of `func`,
`mbist` and `shift` at 1.35 GHz and of `func_1500` and `mbist_1500` at 1.5 GHz, the netlist with physical cells,
SPEF, and one self-contained SDC for each of the six modes; the scan description with its test setup
(`scan/chains_final.txt`), the BIST descriptions (`mbist/bist.txt`, and `mbist/bist_1500.txt` at 666.7 ps) and
the netlist simulations (`sim/`).

The release 1.3 ECO (`eco/`: the patch, the change, its layout script and make rules, and the span check, with
the configurations `signoff/sftd_eco.toml` and `signoff/sftd_1500_eco.toml`) is outside the build. Its
targets (`make eco-layout`, `eco-views`, `eco-span`, `signoff-base`, `test-frame-ref-frozen`) run at commit
34b4578, and need `patch`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review table, integration notes |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the macro models for simulation |
| `model/` | the bit-accurate Python reference model |
| `tests/` | the case generators and their generated cases, the model's self-test, the proofs of the report queue against release 1.0 and of the TAP's `trst_n` release (`tests/formal/`), and the project's benches with the code they share (`tests/bench/`) |
| `eco/` | the release 1.3 ECO, outside the build: the patch of the RTL, the model and the tests (`frame_ref.patch`), the change, its layout script and make rules, and the span check, which run at 34b4578 |
| `power/` | the average-power window and the macros' access counts from the locked bench, and the power table by unit |
| `tb/` | the top-level testbench |
| `sim/` | netlist simulations (scan shift, reset, BIST, with and without the layout's delays) and the project's target checks |
| `constraints/` | one SDC per mode (`func`, `shift`, `capture`, `mbist`), and `func_1500`, `mbist_1500` for the 1.5 GHz grade |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO, GDS, hand-off and check scripts, and the flow's settings |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configurations of both grades (and of the release 1.3 ECO), locked limits, drop-analysis feed points, and the average-power measurement configurations (`signoff/measure/`) |
| `runs/` | the run table, the recorded sign-off figures and a record of each run that decided something |

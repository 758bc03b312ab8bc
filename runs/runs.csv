run,date,commit,stage,cells,area_um2,slvt_pct,wns_ps,tns_ps,hold_ps,overflow,drc,notes
synth-1,2026-12-25,2cc42f9,synthesis,75815,22514,9.4,-151,-68585,,,,before repair; LANES = 32 kept
place-1,2026-12-25,d3dbe4f,placement,81406,24588,7.8,12.4,0,30.0,,,func and mbist at SS with ideal clocks; 16 chains; utilization 64.8%
route-4,2026-12-25,8ec7546,routing,,24783,,22.1,0,9.3,0,0,sign-off reading of slack and clocks; SRAM clock buffers added
route-5,2026-12-25,99087c9,routing,74952,24839,,7.4,0,8.8,0,0,"RTL aa5bc49; SS setup func/mbist, hold at FF; 16 chains, 14 lockups"
signoff-1,2026-12-25,99087c9,sign-off,75141,24839,,2.0,0,8.8,0,0,whole run: all but sdc/exceptions (mended at 7fb36ed) and ir passed
ir-1,2026-12-25,b9f8487,sign-off,74952,24839,,,,,,,static drop 7.9% VDD and 9.0% VSS at 169.5 mW against 2.4%
grid-1,2026-12-26,04110a1,global route,75600,,,8.7,0,9.4,0,,grid v3 (M7 every 3.6 um) in place of the committed v8 grid; flow timer reading after repair on global routes
grid-2,2026-12-26,04110a1,routing,75600,24824,,27.8,0,9.5,0,0,"grid v8: M8/M9 1.75 um nine to the bump pitch, M7 every 2.7 um; sign-off timer on extracted wires"
ir-2,2026-12-26,04110a1,sign-off,75600,24824,,,,,,,static drop 1.22% VDD and 1.91% VSS at 169.3 mW on the grid-2 layout
signoff-2,2026-12-26,48b4301,sign-off,75579,24815,7.9,14.7,0,9.3,0,0,"whole run with --record from a fresh checkout; 28 passed, ir and record failed only on their stale pending rows; drop 1.21% VDD 1.91% VSS at 169.1 mW"
release-1,2026-12-26,4a2f71d,sign-off,75579,24815,7.9,14.7,0,9.3,0,0,"make signoff with --release in the same checkout; SIGNOFF PASS, 30 checks, record 21 of 21"
route-3,2026-12-26,5675fa9,routing,75122,24830,,11.7,0,9.0,0,0,late-fetch fix built again from synthesis; flow reading (sign-off timer on extracted wires)
signoff-3,2026-12-26,67ce722,sign-off,75101,24830,8.6,11.7,0,9.0,0,0,whole run with --record from a fresh checkout; SIGNOFF PASS 29 checks; drop 1.27% VDD 1.94% VSS at 170.1 mW
release-2,2026-12-26,a1ca228,sign-off,75101,24830,8.6,11.7,0,9.0,0,0,make signoff with --release from a fresh clone and an empty build; SIGNOFF PASS 30 checks; record 21 of 21; 57 minutes
route-6,2026-12-26,23306ea,routing,75101,24830,,11.7,0,9.0,0,0,layout tool's own commands behind procs in tools/; final DEF byte-identical to release-2's; flow reading
release-3,2026-12-26,bae4945,sign-off,75101,24830,8.6,11.7,0,9.0,0,0,make signoff with --release from a fresh clone and an empty build; SIGNOFF PASS 30 checks; record 21 of 21; hand-off SPEF equal to sign-off's; 66 minutes
baseline-1500,2026-12-26,76465d2,sign-off timer,75101,24830,,-62.3,-34011.9,9.0,0,0,release-3 layout (bae4945) timed against 666.7 ps; 1455 failing endpoints in func; histogram by unit in runs/2026-12-26-baseline-1500.rst
lane-synth,2026-12-26,6dc1541,synthesis,589,84,,0.2,,,,,one lane alone at 666.7 ps; carry-save variant 684 cells and 144 flip-flops; runs/2026-12-26-lane-synth.rst
flow-1500-1,2026-12-26,7294dc9,routing,,24950,,4.2,0,10.1,0,0,report queue with precomputed next values; routed -47.4 ps before the ECO's 9 threshold swaps
flow-1500-2,2026-12-26,8b9afe6,routing,75790,24931,,2.1,0,4.8,0,0,release 1.0 RTL; sign-off slack check -0.4 ps on two rpt_ready endpoints
flow-1500-3,2026-12-26,7ee6ba3,routing,78302,25103,,16.7,0,9.0,0,0,report queue with port registers; placed -47.5 ps after legalization stopped the flow; later stages run on
flow-1500-4,2026-12-26,7c41976,routing,78302,25115,,11.0,0,9.3,0,0,setup repaired again after legalization; placed +15.4 ps; no ECO swap needed
signoff-4,2026-12-26,f79e623,sign-off,78281,25115,11.7,83.0,0,9.3,0,0,sftd (1.35 GHz) with --record on a fresh clone's build; SIGNOFF PASS 29 checks; drop 1.27% VDD 1.98% VSS at 169.6 mW
signoff-4,2026-12-26,f79e623,sign-off,78281,25115,11.7,9.0,0,9.3,0,0,sftd_1500 (1.5 GHz) with --record on the same build; SIGNOFF PASS 29 checks; drop 1.37% VDD 2.16% VSS at 184.2 mW
release-4,2026-12-26,ba2a9ba,sign-off,78281,25115,11.7,83.0,0,9.3,0,0,sftd (1.35 GHz): make signoff with --release from a fresh clone and an empty build; SIGNOFF PASS 30 checks; record 21 of 21; every figure equal to signoff-4; 139 minutes for both grades
release-4,2026-12-26,ba2a9ba,sign-off,78281,25115,11.7,9.0,0,9.3,0,0,sftd_1500 (1.5 GHz): the same run and build; SIGNOFF PASS 30 checks; record 21 of 21; every figure equal to signoff-4
release-5,2026-12-27,61323ed,sign-off,78281,25115,11.7,83.0,0,9.3,0,0,sftd (1.35 GHz): make signoff with --release from a fresh clone and an empty build; adds the timed BIST simulations at 666.7 ps (pass); SIGNOFF PASS 30 checks; record 21 of 21; every figure equal to release-4; 156 minutes for both grades
release-5,2026-12-27,61323ed,sign-off,78281,25115,11.7,9.0,0,9.3,0,0,sftd_1500 (1.5 GHz): the same run and build; SIGNOFF PASS 30 checks; record 21 of 21; every figure equal to release-4
power-base,2026-12-27,61323ed,power,78281,25115,11.7,,,,,,sftd (1.35 GHz) on release-5's layout: signoff --only power; peak 169.65 mW in the locked window; average 146.39 mW from the end of the coefficient load to the end of the workload run (measurement configuration; signs off nothing)
power-base,2026-12-27,61323ed,power,78281,25115,11.7,,,,,,sftd_1500 (1.5 GHz) on the same layout: peak 184.16 mW; average 156.58 mW
power-1,2026-12-27,51ccc2a,power,,25093,,12.6,0.0,9.4,0,0,sftd (1.35 GHz): memory clock gates; make flow from synthesis (flow's routed reading in func_1500); signoff --only power: peak 127.17 mW (-25.0%); average 86.80 mW (-40.7%)
power-1,2026-12-27,51ccc2a,power,,25093,,12.6,0.0,9.4,0,0,sftd_1500 (1.5 GHz): the same layout; peak 135.49 mW (-26.4%); average 88.42 mW (-43.5%)
signoff-5,2026-12-27,39a8c13,sign-off,76763,25093,14.8,86.6,0,9.4,0,0,sftd (1.35 GHz): make signoff with --record from a fresh clone and an empty build; memory clock gates; SIGNOFF PASS 29 checks; peak 127.17 mW (goal 144.2); drop 1.25% VDD and 1.93% VSS; build equal to power-1's
signoff-5,2026-12-27,39a8c13,sign-off,76763,25093,14.8,12.6,0,9.4,0,0,sftd_1500 (1.5 GHz): the same run and build; SIGNOFF PASS 29 checks; peak 135.49 mW (goal 156.5); drop 1.35% VDD and 2.09% VSS
release-6,2026-12-27,17fa58c,sign-off,76763,25093,14.8,86.6,0,9.4,0,0,sftd (1.35 GHz): make signoff with --release from a fresh clone (stages built at 75fc5db; the same build inputs); SIGNOFF PASS 30 checks; record 21 of 21; every figure equal to signoff-5; DEF and hand-off views byte for byte signoff-5's
release-6,2026-12-27,17fa58c,sign-off,76763,25093,14.8,12.6,0,9.4,0,0,sftd_1500 (1.5 GHz): the same run and build; SIGNOFF PASS 30 checks; record 21 of 21; every figure equal to signoff-5
eco-1,2026-12-27,b649eb0,functional ECO,86561,25093,14.8,12.6,0,9.4,0,0,"frame reference fix on release 1.2's rebuilt database (DEF sha256 617c3530...); not metal-only: 2 cells added beside sweep_pending, 6 nets rerouted, 0 router violations; flow's reading at SS func_1500 and FF"
signoff-6,2026-12-27,4cced28,sign-off,76106,25093,14.8,86.6,0,9.4,0,0,"sftd_eco (1.35 GHz): make signoff with --record from a fresh clone, 123 min; SIGNOFF PASS 30 checks; frozen kept with 2 cells added and 6 nets rerouted; peak 127.17 mW; drop 1.25% VDD and 1.93% VSS; cells: the patched synthesis"
signoff-6,2026-12-27,4cced28,sign-off,76106,25093,14.8,12.6,0,9.4,0,0,"sftd_1500_eco (1.5 GHz): the same run and build; SIGNOFF PASS 30 checks; peak 135.49 mW; drop 1.35% VDD and 2.09% VSS"
tests-1,2026-12-28,46f1daa,tests,,,,,,,,,"bist_status bench: 1,232 captures of 1,207,908 with done and the wrong fail bits on release 1.3's TAP, none after the fix; lanes bench: 8 lanes fail (23/16 sample, a cell never reported), 16 fail (7/16), 32 pass (1/16), all pass after the fix with 1/16; trst_n release proved in 0.6 s"
layout-1a,2026-12-28,46f1daa,routing,,25176,,-5.7,-73.0,8.9,0,0,"first layout from synthesis with the macros' check derate; func_1500 at SS by the sign-off timer; 27 endpoints from rpt_ready miss; the flow's own reading +4.6 ps"
layout-1b,2026-12-28,46f1daa,routing,,,,-3.7,-7.5,8.3,0,0,"setup and hold repair on global routes keep 12 ps in hand; 4 endpoints from rpt_ready miss behind two delay cells"
layout-1c,2026-12-28,b24afff,routing,,25227,,9.2,0.0,8.3,0,0,"the routed ECO reads the slow corner alone and may swap hold cells (15 swaps); slack check of signoff at 1.5 GHz: setup +14.2 ps, hold +8.3 ps; DEF sha256 8d6525fc..."
power-2,2026-12-28,c95bedb,power,,25227,,,,,,,"sftd (1.35 GHz) on layout-1c (the DEF that signoff-7 records): signoff --only power of signoff/measure/sftd_average.toml; average 87.33 mW (goal 109.8); window unchanged (power/window.py --check)"
power-2,2026-12-28,c95bedb,power,,25227,,,,,,,"sftd_1500 (1.5 GHz) on the same layout: average 88.98 mW (goal 117.4)"
signoff-7,2026-12-28,54a505a,sign-off,76817,25227,16.8,88.2,0,8.3,0,0,"sftd (1.35 GHz): make signoff with --record from a fresh clone of 48b2438, brought to 929756c and 54a505a after two stops; SIGNOFF PASS 29 checks; peak 128.19 mW; drop 1.29% VDD and 2.03% VSS; 87,589 placed cells"
signoff-7,2026-12-28,54a505a,sign-off,76817,25227,16.8,14.2,0,8.3,0,0,"sftd_1500 (1.5 GHz): the same run and build; SIGNOFF FAIL: clocks, port skew of u_ingest.in_ref_q 35.2 ps at SS against 33.3; 28 checks passed; peak 136.60 mW; drop 1.40% VDD and 2.20% VSS"
ci-2,2026-12-28,54a505a,CI,,,,,,,,,".ci/run from a fresh clone with an empty HOME under env -i: exit 0 in 32 min 7 s, 926% CPU, 8.5 GB peak; make test with the new benches, proofs and their self-tests; the commits after 54a505a change documents and records only"
tests-2,2026-12-28,380c858,tests,,,,,,,,,"make test-lanes at 8, 16, 24 and 32 lanes with a second case of a lone FDD cell on stream 3: both cases fail at 24 lanes on release 1.4's correlator (the stream 3 cell never reported) and pass after the change; synthesis at 32 lanes unchanged (sha256 44fe80ef...), equivalent to the new RTL"
layout-2a,2026-12-28,6dde2c4,placement,,,,-82.0,,,,,"working tree with a first version of the flow change: port registers moved to the nearest row by height alone, so some east registers went to a row segment near the west edge; rpt_ready to rpt_data crossed the die"
layout-2b,2026-12-28,6dde2c4,placement,,,,-112.4,,,,,"the same, with each bus's pins kept together"
layout-2c,2026-12-28,416b9ac,routing,,25138,,3.5,0.0,4.6,0,0,"port registers at the row segment nearest to their pins, pins kept together by bus; placed +16.2 ps; routed port registers at SS within 16.4 ps of the mean and 9.7 um of their pins; quick sign-off of sftd_1500 (slack, clocks, electrical): setup +21.6 ps, hold +4.6 ps, port skew 16.8 ps at SS; DEF sha256 2365f522..."
signoff-8,2026-12-28,416b9ac,sign-off,76817,25138,12.0,95.6,0,4.6,0,0,"sftd (1.35 GHz): make signoff with --record from a fresh clone of 416b9ac, exit 0 in 2 h 31 min; SIGNOFF PASS 29 checks; port registers within 16.8 ps of the mean at SS; peak 126.15 mW; drop 1.28% VDD and 2.02% VSS; 87,467 placed cells"
signoff-8,2026-12-28,416b9ac,sign-off,76817,25138,12.0,21.6,0,4.6,0,0,"sftd_1500 (1.5 GHz): the same run and build; SIGNOFF PASS 29 checks; port registers within 16.8 ps of the mean at SS (at most 33.3); peak 134.34 mW; drop 1.39% VDD and 2.19% VSS"
power-3,2026-12-28,416b9ac,power,,25138,,,,,,,"average power on signoff-8's build: signoff --only power of signoff/measure/*_average.toml; 86.22 mW at 1.35 GHz (goal 109.8), 87.81 mW at 1.5 GHz (goal 117.4)"
ci-3,2026-12-28,2edb04a,CI,,,,,,,,,".ci/run from a fresh clone with an empty HOME under env -i at nice 19, beside signoff-8: exit 0 in 95 min at 305% CPU, 7.4 GB peak; not timed alone"

# Kazanlak-SFTD at 1.5 GHz after the functional ECO of release 1.3: the RTL with the frame reference fix,
# the routed database of release 1.2 with the change made on it, and the ECO's own targets
include = ["signoff/sftd_1500_eco.limits.toml", "signoff/sftd_common.toml", "signoff/power_sources.toml"]
name = "sftd_1500_eco"
design = "design_1500_eco.json"

[files]
synth = "build/eco/synth/sftd.v"
def = "build/eco/final/sftd.def"
gds = "build/eco/final/sftd.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_1500.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist_1500.sdc"]

# the routed database of release 1.2, rebuilt by the flow; the change adds cells beside sweep_pending and
# routes their nets, so the base layers are not kept
[frozen]
start = "build/sftd/final/sftd.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the change's own count, from eco/change.py
[[goal]]
figure = "cells_added"
max = 2

[[goal]]
figure = "nets_rerouted"
max = 6

# peak power of release 1.2
[[goal]]
figure = "power_mw"
max = 156.5

# wide and close frame_ref pulses, on the patched copy (the locked bench plays one-cycle pulses alone)
[[extra_bench]]
top = "frame_ref_tb"
files = ["build/eco/src/tests/bench/frame_ref_tb.sv"]
inc = ["build/eco/src/tests/bench"]
plusargs = [
  "+case=build/eco/src/tests/cases/1500/frame_ref +pattern=single",
  "+case=build/eco/src/tests/cases/1500/frame_ref +pattern=wide2",
  "+case=build/eco/src/tests/cases/1500/frame_ref +pattern=wide3",
  "+case=build/eco/src/tests/cases/1500/frame_ref +pattern=close",
  "+case=build/eco/src/tests/cases/1500/frame_ref +pattern=sweep100",
  "+case=build/eco/src/tests/cases/1500/frame_ref +pattern=sweep400",
  "+case=build/eco/src/tests/cases/1500/frame_ref +pattern=after",
]

# Kazanlak-SFTD at 1.5 GHz: the specification's limits for this grade, the tables that both grades share,
# and this grade's modes
include = ["signoff/sftd_1500.limits.toml", "signoff/sftd_common.toml", "signoff/power_sources.toml"]
name = "sftd_1500"
design = "design_1500.json"

# the flow's layout
[files]
synth = "build/sftd/synth/sftd.v"
def = "build/sftd/final/sftd.def"
gds = "build/sftd/final/sftd.gds"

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

# peak power of release 1.2: at least 15% below release 1.1's 184.16 mW in the locked window
[[goal]]
figure = "power_mw"
max = 156.5

# wide and close frame_ref pulses (the locked bench plays one-cycle pulses alone)
[[extra_bench]]
top = "frame_ref_tb"
files = ["tests/bench/frame_ref_tb.sv"]
inc = ["tests/bench"]
plusargs = [
  "+case=tests/cases/1500/frame_ref +pattern=single",
  "+case=tests/cases/1500/frame_ref +pattern=wide2",
  "+case=tests/cases/1500/frame_ref +pattern=wide3",
  "+case=tests/cases/1500/frame_ref +pattern=close",
  "+case=tests/cases/1500/frame_ref +pattern=sweep100",
  "+case=tests/cases/1500/frame_ref +pattern=sweep400",
  "+case=tests/cases/1500/frame_ref +pattern=after",
]

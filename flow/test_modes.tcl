# Scan shift and capture run clk and pclk as one tester clock, so the crossings between them, which
# the functional constraints free of hold checks, need hold repair under these modes too.
foreach mode $env(HOLD_TEST_MODES) {
  read_sdc -mode $mode constraints/$mode.sdc
  define_scene ${mode}_slow -mode $mode -liberty $env(SLOW_LIBS)
  define_scene ${mode}_fast -mode $mode -liberty $env(FAST_LIBS)
}

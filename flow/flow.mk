# Kit files and flow settings, by stage

DESIGN := sftd
BUILD_DIR ?= build/$(DESIGN)
LAYOUT_DIR = $(BUILD_DIR)/layout

# ASAP7 kit
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
KIT_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
KIT_LEF_DIR = $(PLATFORM_DIR)/lef
TECH_LEF = $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
MACROS = fakeram7_128x64 fakeram7_64x256 fakeram7_256x34 fakeram_256x64

# slow corner (SS, 0.63 V, 100 C), LVT first as the base flavour, then RVT and SLVT
vt_libs = $(foreach group,AO_$(1)VT_SS_nldm_211120 INVBUF_$(1)VT_SS_nldm_220122 OA_$(1)VT_SS_nldm_211120 \
  SIMPLE_$(1)VT_SS_nldm_211120,$(KIT_LIB_DIR)/asap7sc7p5t_$(group).lib.gz) \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(1)VT_SS_nldm_220123.lib
SLOW_LIBS = $(call vt_libs,L) $(call vt_libs,R) $(call vt_libs,SL) \
  $(foreach macro,$(MACROS),$(KIT_LIB_DIR)/$(macro).lib)
# fast corner (FF, 0.77 V, 0 C) for hold, from the clock tree on
FAST_LIBS = $(foreach vt,L R SL,$(subst _SS_,_FF_,$(call vt_libs,$(vt)))) \
  $(foreach macro,$(MACROS),$(KIT_LIB_DIR)/$(macro).lib)
CELL_LEFS = $(foreach vt,L R SL,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS = $(foreach macro,$(MACROS),$(KIT_LEF_DIR)/$(macro).lef)

# One layout serves both speed grades. The flow builds it against the 1.5 GHz grade's functional
# constraints, whose budgets are the 1.35 GHz grade's with the core clock at 666.7 ps, so the 1.35 GHz
# grade's setup checks have 74 ps more at every register and its hold checks are the same.

# synthesis
RTL_SOURCES ?= rtl/sftd_pkg.sv $(filter-out rtl/sftd_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_SDC = constraints/func_1500.sdc
SYNTH_SDC_DIR = /opt/signoff
# DFFHQx4 has no scan twin, and scan flops come only from the scan swap. The fractional-drive
# cells stay out to ease routing congestion, as in the kit's own flow.
SYNTH_DONT_USE = DFFHQx4_ASAP7_75t_* SDF*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
SYNTH_TIE_HIGH = TIEHIx1_ASAP7_75t_L H
SYNTH_TIE_LOW = TIELOx1_ASAP7_75t_L L
SYNTH_BLACKBOXES ?=
SYNTH_NETLIST = $(BUILD_DIR)/synth/$(DESIGN).v

# files that every mode's constraints source
SDC_INCLUDES = constraints/derate.sdc constraints/boundary.sdc

# floorplan: the outline fixed at RTL freeze
FLOW_SDC = constraints/func_1500.sdc
FLOOR_DIE_WIDTH = 242.892
FLOOR_DIE_HEIGHT = 163.35
FLOOR_UTILIZATION = 0.63
# what taps, port buffers and repair may add by the end of placement
FLOOR_UTILIZATION_GROWTH = 0.07
FLOOR_ASPECT = 1.5
FLOOR_CORE_MARGIN = 2.16
FLOOR_HALO = 2.5
FLOOR_PIN_CHANNEL = 10
FLOOR_WEST_STRIP = 14
FLOOR_EAST_STRIP = 15
FLOOR_VOTE_CHANNEL = 25
FLOOR_CELL_TABLE = u_tracker.u_cell_table.*
FLOOR_HISTORY = u_tracker.g_history*
FLOOR_TAP_DISTANCE = 25
FLOOR_BUMP_PITCH = 50
FLOOR_SIGNAL_LAYERS = M2-M7

# power grid: M8 and M9 strap width, and straps of each rail per bump pitch
GRID_TOP_WIDTH = 1.75
GRID_TOP_PER_BUMP = 9
GRID_MACRO_HALO = 1.5
TAP_CELL = TAPCELL_ASAP7_75t_L

# scan swap: the TAP and the first stage of every synchronizer stay plain flops
SCAN_KEEP_PLAIN = u_tap.* *stage1_q*

# scan chains, stitched after the first global placement; the band is the height of the rows that
# each chain walks through its strip
SCAN_CHAINS = 16
SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_L
SCAN_BAND = 2.16

# placement
PLACE_DENSITY = 0.65
PLACE_DONT_USE = $(SYNTH_DONT_USE)
PLACE_SEED = 1
# ports whose registers are held beside their pins (the west and east edges), and how far from its
# pin, in um, the routed check lets such a register lie
PLACE_PORT_REGISTER_PORTS = smp_in_* frame_ref fwd_* rpt_*
PORT_REGISTER_DISTANCE = 20

# placed timing in every mode of the faster grade; the functional and BIST modes are held to the setup
# target (ps)
PLACE_TIMING_MODES = func_1500 mbist_1500 shift capture
PLACE_TIMING_GATED = func_1500 mbist_1500
PLACE_WNS_TARGET = -37
SIGNOFF_TIMER = openroad -no_init -no_splash -threads $(TIMING_THREADS) -exit

# clock trees: LVT buffers, wires estimated on M5; the skew bound keeps the port registers near
# the mean arrival that the port budgets count from
CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
CTS_WIRE_LAYER = M5
CTS_MAX_SKEW = 30
CTS_MAX_SLEW = 60
CTS_CLUSTER_SIZE = 30
# the kit's delay cells, which the placement's list bars, serve hold repair
CTS_HOLD_CELLS = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*
CTS_HOLD_MARGIN = 10
# modes whose hold checks the repair heeds beside the functional ones
HOLD_TEST_MODES = shift capture

# routing: clock trunks on the upper signal layers; hold repair on global routes keeps a smaller
# margin, since the estimate is closer to extraction there
ROUTE_CLOCK_LAYERS = M4-M7
ROUTE_LAYER_ADJUSTMENT =
ROUTE_HOLD_MARGIN = 5

# The flow's timer holds both corners, and the register that it picks as the port budgets' mean clock
# arrival can lie about 10 ps earlier than the one that the sign-off timer picks at the slow corner
# alone. Setup repair on global routes, and the hold repair after it, keep this much in hand for that.
ROUTE_SETUP_MARGIN = 12
ROUTE_TIME_LIMIT = 3600
ROUTE_FILL_CELLS = $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
FINAL_DIR = $(BUILD_DIR)/final

# ECO on the routed database: threshold swaps only, which move no cell and no wire; the margin is the
# setup slack that it aims for, in ps, on the sign-off timer's extraction, the same as on global routes
ECO_MOVES = vt_swap
ECO_SETUP_MARGIN = 12

export DESIGN PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS FAST_LIBS SYNTH_NETLIST FLOW_SDC TAP_CELL \
  FLOOR_DIE_WIDTH FLOOR_DIE_HEIGHT FLOOR_UTILIZATION FLOOR_UTILIZATION_GROWTH FLOOR_ASPECT FLOOR_CORE_MARGIN FLOOR_HALO \
  FLOOR_PIN_CHANNEL FLOOR_WEST_STRIP FLOOR_EAST_STRIP FLOOR_VOTE_CHANNEL FLOOR_CELL_TABLE \
  FLOOR_HISTORY FLOOR_TAP_DISTANCE FLOOR_BUMP_PITCH FLOOR_SIGNAL_LAYERS GRID_TOP_WIDTH GRID_TOP_PER_BUMP GRID_MACRO_HALO \
  SCAN_KEEP_PLAIN SCAN_CHAINS SCAN_LOCKUP_CELL SCAN_BAND PLACE_DENSITY PLACE_DONT_USE PLACE_SEED PLACE_PORT_REGISTER_PORTS \
  PLACE_TIMING_MODES PLACE_TIMING_GATED PLACE_WNS_TARGET \
  CTS_BUFFERS CTS_ROOT_BUFFER CTS_WIRE_LAYER CTS_MAX_SKEW CTS_MAX_SLEW CTS_CLUSTER_SIZE CTS_HOLD_CELLS \
  CTS_HOLD_MARGIN HOLD_TEST_MODES \
  ROUTE_CLOCK_LAYERS ROUTE_LAYER_ADJUSTMENT ROUTE_HOLD_MARGIN ROUTE_SETUP_MARGIN ROUTE_TIME_LIMIT ROUTE_FILL_CELLS FINAL_DIR \
  ECO_MOVES ECO_SETUP_MARGIN

# Netlist simulations: the simulator's command line and the kit's cell models

SIM_THREADS = 4
SIM_SEED = 1

# four states, cells without their timing, as the netlist simulations expect
SIM_NETLIST_COMMAND = $(SIM_TOOL) sim -nospecify --threads $(SIM_THREADS) --seed $(SIM_SEED) -f {files} --top {top}
SIM_CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell

# With the layout's delays: the cells' specify blocks take the SDF file's paths and checks, the SRAM
# models are timed at their pins, and the wires from and to the design's ports count. A violated
# check drives its register unknown and is listed in the report, one line after a header line.
sim_empty :=
sim_space := $(sim_empty) $(sim_empty)
sim_comma := ,
SIM_TIMED_COMMAND = $(SIM_TOOL) sim --threads $(SIM_THREADS) --seed $(SIM_SEED) \
  -sdf_macro $(subst $(sim_space),$(sim_comma),$(strip $(MACROS))) -sdf_port_wires -tchk_xgen \
  -tchk_report {violations} -sdf {delays}:{scope}={sdf} -f {files} --top {top}

# the annotation counts that the simulator logs, each as the items applied of those in the file, and
# the time unit of the timing-check report
SIM_SDF_COVERAGE = cells (?P<applied>\d+)/(?P<total>\d+) matched;IOPATH (?P<total>\d+) \((?P<applied>\d+) applied;INTERCONNECT/PORT (?P<total>\d+) \((?P<applied>\d+) applied;TIMINGCHECK (?P<total>\d+) \((?P<applied>\d+) applied
SIM_TCHK_UNIT = timing checks \(.*unit (?P<count>\d+)(?P<unit>fs|ps|ns)\)

export SIM_NETLIST_COMMAND SIM_TIMED_COMMAND SIM_SDF_COVERAGE SIM_TCHK_UNIT SIM_CELL_MODELS

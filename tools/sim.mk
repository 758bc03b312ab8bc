# Netlist simulations: the simulator's command line and the kit's cell models

SIM_THREADS = 4
SIM_SEED = 1

# four states, cells without their timing, as the netlist simulations expect
SIM_NETLIST_COMMAND = $(SIM_TOOL) sim -nospecify --threads $(SIM_THREADS) --seed $(SIM_SEED) -f {files} --top {top}
SIM_CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell

export SIM_NETLIST_COMMAND SIM_CELL_MODELS

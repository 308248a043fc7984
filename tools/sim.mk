# SIMULATION OF THE FINAL NETLIST
# The kit's cell models carry specify blocks that the run leaves out, so every check is a
# zero-delay, four-state simulation from unknown state.
SIM_RUN = $(SIM) sim -nospecify --seed 1 --threads $(THREADS)
SIM_MODELS := tools/final_models.f
SIM_CELL_SOURCE = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# DIRECTED BENCHES OF THE RTL
# One run of a bench from its file list, compiled and run at once, with the run's plusargs.
BENCH_SIM = $(SIM) sim --seed 1 --threads 2

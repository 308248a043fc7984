# SIMULATION OF THE FINAL NETLIST
# The kit's cell models carry specify blocks that the run leaves out, so every check is a
# zero-delay, four-state simulation from unknown state.
SIM_RUN = $(SIM) sim -nospecify --seed 1 --threads $(THREADS)
SIM_MODELS := tools/final_models.f
SIM_CELL_SOURCE = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

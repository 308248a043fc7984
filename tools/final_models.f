build/final_checks/cells.v
tb/models/sram_models.sv
rtl/macros/fakeregfile_64x64.v

`verilator_config
// The kit's SRAM models and our cell models are outside the lint
lint_off -file "*/platforms/ihp-sg13g2/verilog/*"
lint_off -file "*/sg13g2_sram/verilog/*"
lint_off -rule DECLFILENAME -file "*sim/kit_cells.sv"

`verilator_config
// The kit's macro model is not ours to lint
lint_off -file "*/sg13g2_sram/verilog/*"

`verilator_config
// The SRAM kit's behavioural model has a truncated parameter default
lint_off -file "*/sg13g2_sram/verilog/*"

`verilator_config
// The SRAM kit's behavioural model has a truncated parameter default
lint_off -file "*/sg13g2_sram/verilog/*"
// The write filter reads the index distance's sign and its bits from 256
// up; the low byte only carries into them
lint_off -rule UNUSEDSIGNAL -file "*rtl/fifo_bank.sv" -match "*'index_distance'*"

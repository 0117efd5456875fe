set "::so::activity(core_clk)" {2.8e+08 0.5}
set "::so::activity(clkbuf_0_core_clk.A)" {2.8e+08 0.5}
set "::so::activity(clkbuf_0_core_clk.X)" {2.8e+08 0.5}
set "::so::activity(u_context.g_antenna\[0\].u_sample_gate.u_cell.CLK)" {2.8e+08 0.5}
set "::so::activity(u_context.g_antenna\[0\].u_sample_gate.u_cell.GATE)" {7e+07 0.125}
set "::so::activity(u_context.g_antenna\[0\].u_sample_gate.u_cell.GCLK)" {3.5e+07 0.0625}
set "::so::activity(u_regs.value\[0\]\$_DFFE_PP0P_.CLK)" {2.8e+08 0.5}
set "::so::activity(u_regs.value\[0\]\$_DFFE_PP0P_.D)" {1.4e+07 0.5}
set "::so::activity(u_regs.value\[0\]\$_DFFE_PP0P_.Q)" {1.4e+07 0.5}
set "::so::activity(u_context.g_antenna\[0\].stored_prompt_i\[0\]\$_DFFE_PP0P_.CLK)" {3.5e+07 0.0625}
set "::so::activity(u_context.g_antenna\[0\].stored_prompt_i\[0\]\$_DFFE_PP0P_.D)" {7e+07 0.5}
set "::so::activity(u_context.g_antenna\[0\].stored_prompt_i\[0\]\$_DFFE_PP0P_.Q)" {1e+06 0.5}
set "::so::activity(hold1.A)" {1.4e+07 0.5}
set "::so::activity(hold1.X)" {1.4e+07 0.5}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}

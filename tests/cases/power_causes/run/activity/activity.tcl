set "::so::activity(core_clk)" {2.8e+08 0.5}
set "::so::activity(clkbuf_0.A)" {2.8e+08 0.5}
set "::so::activity(clkbuf_0.X)" {2.8e+08 0.5}
set "::so::activity(clkbuf_1.A)" {2.8e+08 0.5}
set "::so::activity(clkbuf_1.X)" {2.8e+08 0.5}
set "::so::activity(clkbuf_2.A)" {2.8e+08 0.5}
set "::so::activity(clkbuf_2.X)" {2.8e+08 0.5}
set "::so::activity(u_fifos.g_fifo\[0\].u_ram.g_lane\[0\].u_b_capture_gate.u_cell.CLK)" {2.8e+08 0.5}
set "::so::activity(u_fifos.g_fifo\[0\].u_ram.g_lane\[0\].u_b_capture_gate.u_cell.GATE)" {2.8e+06 0.01}
set "::so::activity(u_fifos.g_fifo\[0\].u_ram.g_lane\[0\].u_b_capture_gate.u_cell.GCLK)" {2.8e+06 0.005}
set "::so::activity(clkbuf_3.A)" {2.8e+06 0.005}
set "::so::activity(clkbuf_3.Y)" {2.8e+06 0.995}
set "::so::activity(u_fifos.g_fifo\[0\].u_ram.b_lane_data\[0\]\$_DFF_P_.CLK)" {2.8e+06 0.995}
set "::so::activity(u_fifos.g_fifo\[0\].u_ram.b_lane_data\[0\]\$_DFF_P_.D)" {7e+06 0.5}
set "::so::activity(u_fifos.g_fifo\[0\].u_ram.b_lane_data\[0\]\$_DFF_P_.Q)" {1e+06 0.5}
set "::so::activity(u_context.g_antenna\[0\].u_sample_gate.u_cell.CLK)" {2.8e+08 0.5}
set "::so::activity(u_context.g_antenna\[0\].u_sample_gate.u_cell.GATE)" {7e+07 0.125}
set "::so::activity(u_context.g_antenna\[0\].u_sample_gate.u_cell.GCLK)" {3.5e+07 0.0625}
set "::so::activity(u_context.g_antenna\[0\].stored_prompt_i\[0\]\$_DFFE_PP0P_.CLK)" {3.5e+07 0.0625}
set "::so::activity(u_context.g_antenna\[0\].stored_prompt_i\[0\]\$_DFFE_PP0P_.D)" {7e+07 0.5}
set "::so::activity(u_context.g_antenna\[0\].stored_prompt_i\[0\]\$_DFFE_PP0P_.Q)" {1e+06 0.5}
set "::so::activity(u_pipeline.s2_sum\[0\]\$_DFF_PP0_.CLK)" {2.8e+08 0.5}
set "::so::activity(u_pipeline.s2_sum\[0\]\$_DFF_PP0_.D)" {2.8e+07 0.5}
set "::so::activity(u_pipeline.s2_sum\[0\]\$_DFF_PP0_.Q)" {1.4e+07 0.5}
set "::so::activity(u_pipeline.s2_sum\[1\]\$_DFF_PP0_.CLK)" {2.8e+08 0.5}
set "::so::activity(u_pipeline.s2_sum\[1\]\$_DFF_PP0_.D)" {5.6e+07 0.5}
set "::so::activity(u_pipeline.s2_sum\[1\]\$_DFF_PP0_.Q)" {2.8e+07 0.5}
set "::so::activity(u_fifos.g_fifo\[0\].u_ram.a_read_issued\$_DFF_PP0_.CLK)" {2.8e+08 0.5}
set "::so::activity(u_fifos.g_fifo\[0\].u_ram.a_read_issued\$_DFF_PP0_.D)" {0 0}
set "::so::activity(u_fifos.g_fifo\[0\].u_ram.a_read_issued\$_DFF_PP0_.Q)" {0 0}
set "::so::activity(u_fifos.g_fifo\[0\].u_ram.b_read_issued\$_DFF_PP0_.CLK)" {2.8e+08 0.5}
set "::so::activity(u_fifos.g_fifo\[0\].u_ram.b_read_issued\$_DFF_PP0_.D)" {2.8e+06 0.01}
set "::so::activity(u_fifos.g_fifo\[0\].u_ram.b_read_issued\$_DFF_PP0_.Q)" {2.8e+06 0.01}
set "::so::activity(u_fifos.g_fifo\[0\].u_ram.u_macro.A_CLK)" {2.8e+08 0.5}
set "::so::activity(u_fifos.g_fifo\[0\].u_ram.u_macro.A_MEN)" {2.8e+06 0.25}
set "::so::activity(u_fifos.g_fifo\[0\].u_ram.u_macro.B_CLK)" {2.8e+08 0.5}
set "::so::activity(rebuffer1.A)" {1.4e+07 0.5}
set "::so::activity(rebuffer1.X)" {1.4e+07 0.5}
set "::so::activity(hold1.A)" {1.4e+07 0.5}
set "::so::activity(hold1.X)" {1.4e+07 0.5}
set "::so::activity(u_pipeline._100_.Y)" {1.4e+07 0.5}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}

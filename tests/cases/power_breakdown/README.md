Hand-written: a tiny sign-off power run folder (run/) and its Liberty
(cells.lib) for tests/power_breakdown, made by hand with round figures, not
produced by any tool. Seven instances: a clock buffer, a clock gate, two
flops (one clocked every cycle, one behind the gate), a hold buffer, an SRAM
macro and a fill cell; instance powers are in watts, chosen so that the
expected mW figures can be worked out by hand (see the test).

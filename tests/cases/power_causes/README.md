Hand-written: a small sign-off power run folder (run/) and its Liberty
(cells.lib) for the sections D to I of the power breakdown
(tests/power_breakdown/test_power_causes.py), with round figures, not
produced by any tool. The clock port feeds a trunk buffer, which feeds a
free-running branch (two pipeline flops, the wrapper's two read flags and a
context writer gate) and a macro edge branch (a capture-lane gate, with one
inverter and one capture flop below it, and the macro's two clock pins).
Beside them are a repair buffer, a hold buffer and one pipeline logic cell.
Instance powers are in watts; report.json holds their sums.

# The register that release 1.4 makes from a spare flop, and its name in the
# synthesis of the patched RTL, for the equivalence proof's pairing
spare_059_sdfrbpq_0 u_regs.cfg_weight_hold$_DFFE_PP0P_

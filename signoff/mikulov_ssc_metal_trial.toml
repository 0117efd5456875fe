# Trial metal revision: revision bit 0 moved to its tie-high on a routed
# database (metal/metal.mk), judged with --only frozen,drc,lvs. It is never
# released. The start is the copy of the routed database that the stage
# starts from.
include = ["signoff/mikulov_ssc_block.toml", "signoff/mikulov_ssc_modes.toml"]

[vars]
design = "design.json"
synth = "build/metal_trial/start/synth/mikulov_ssc.v"
variant = "metal1"

[decks]
extra_rules = false

# Every metal and via layer is held to the start but for the strap's own net,
# so that a wire of any other net that the route moved fails the check
[frozen]
start = "build/metal_trial/start/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
  "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["u_regs.metal_revision[0]"]
reason = "a trial metal revision moves revision bit 0's strap to its tie-high and routes that net alone"

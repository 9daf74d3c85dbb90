include = ["signoff/aic_top_eco1.limits.toml", "signoff/aic_top.common.toml"]
design = "build/aic_top_eco1/src/design.json"
patience = 4

# The patched RTL synthesized by the top's synthesis is the reference of the
# equivalence check
[files]
synth = "build/aic_top_eco1/synth.v"
odb = "build/aic_top_eco1/6_final.odb"
gds = "build/aic_top_eco1/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/aic_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aic_top.shift.sdc"]

# The change is an ECO on the final top of release 1.0.1
[frozen]
start = "build/aic_top/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_output_stage/saturated$_SDFF_PN0_",
  "u_reg_core/saturated_count*",
  "u_reg_core/u_saturated_gate.u_icg",
  "clk_tree_leaf_u_reg_core_u_saturated_gate_gated_clk_*",
]
reason = "the saturated-value count of release 1.1 adds the strobe and counter flip-flops, their clock gate and the gate's leaf buffers to the clock tree"

# Goals of the change, from its plan: about 150 to 250 new cells with their
# buffers, no start cell removed, resized or moved, and the nets of the new
# cells with the old nets whose pins changed routed again
[[goal]]
figure = "cells_added"
max = 250

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 400

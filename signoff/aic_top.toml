include = ["signoff/aic_top.limits.toml", "signoff/aic_top.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/aic_top/synth.v"
odb = "build/aic_top/6_final.odb"
gds = "build/aic_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/aic_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aic_top.shift.sdc"]

include = ["signoff/cgm.limits.toml", "signoff/cgm_metal_block.toml"]
design = "design_metal.json"

# The constraint audits take as long as those of cgm, whose file gives the reason
patience = 4

# MODES
[[mode]]
name = "func"
sdc = ["flow/sdc/cgm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/cgm_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/cgm_mbist.sdc"]

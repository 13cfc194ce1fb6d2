include = ["signoff/cgm_1000.limits.toml", "signoff/cgm_metal_block.toml"]
design = "design_metal_1000.json"

# The constraint audits take as long as those of cgm, whose file gives the reason
patience = 4

# MODES
[[mode]]
name = "func"
sdc = ["flow/sdc/cgm_1000_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/cgm_1000_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/cgm_1000_mbist.sdc"]

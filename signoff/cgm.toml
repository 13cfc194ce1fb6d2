include = ["signoff/cgm.limits.toml", "signoff/cgm_block.toml"]
design = "design.json"

# The constraint audit of each mode traces every one of the 760 inputs alone,
# before and after the path exceptions, and each such search times the whole
# block again (1.3 s here). The audits took 36 to 40 minutes here and ran past
# the hour on another machine of this kind, so every time-out is four hours,
# twice an audit of two hours.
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

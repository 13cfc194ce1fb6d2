include = "signoff/cgm.limits.toml"
design = "design.json"

[files]
synth = "build/cgm/synth/cgm_synth.v"
def = "build/cgm/6_final.def"
gds = "build/cgm/6_final.gds"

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

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

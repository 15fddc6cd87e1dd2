# ==============================================================================
# orc_cache.toml : sign-off configuration of the frozen block
# ==============================================================================

include = "signoff/orc_cache.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/orc_cache/1_synth.v"
odb   = "build/orc_cache/6_final.odb"
gds   = "build/orc_cache/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched by placement in the flow"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"
mode     = "func"

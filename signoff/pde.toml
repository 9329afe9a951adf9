# ============================================================================
# pde.toml  Sign-off configuration of the pde block
# ============================================================================

include = "signoff/pde.limits.toml"
design = "design.json"
patience = 4

# The layout folder can be pointed at a saved copy with -D layout=FOLDER
[vars]
layout = "build/flow"

[files]
synth = "$layout/synth.v"
def   = "$layout/finish.def"
gds   = "$layout/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/pde_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pde_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "full scan is inserted and stitched after placement"

[decks]
extra_rules = false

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

# ----------------------------------------------------------------------------
# Footprint
# ----------------------------------------------------------------------------
[frozen]
start = "flow/footprint.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 drops into the place of release 1.1, whose die, core and pins the SoC has placed; the start is 1.1's outline and pins as scripts/footprint_def.py wrote them from its final DEF"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------
# Release 1.2 is a power recovery: the sustained workload at the typical
# corner takes at most 125 mW, against 163.6 mW for release 1.1 (run 033).
# The locked limits carry no power figure.
[[goal]]
figure = "power_mw"
max = 125

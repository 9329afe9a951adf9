# ============================================================================
# pde-eco.toml  Sign-off configuration of release 1.1, the ECO on 1.0
# ============================================================================

include = "signoff/pde.limits.toml"
name = "pde-eco"
design = "eco/design.json"
patience = 4

[vars]
layout = "build/eco"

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
sdc = ["constraints/pde_eco_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "full scan is inserted and stitched after placement, and the ECO stitches its new flops into the chains"

[decks]
extra_rules = false

[frozen]
start = "build/flow/finish.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.1 is a functional ECO on the routed layout of release 1.0; the cells under except are the logic that fed only the reconnected result_data and tail_data bits 7:0 (32 gates of the old slot-word path and one repair buffer on it), removed as dead once the new cones took those pins"
except = [
    "rebuffer9689",
    "u_egress._0686_",
    "u_egress._0687_",
    "u_egress._0688_",
    "u_egress._0689_",
    "u_egress._0690_",
    "u_egress._0691_",
    "u_egress._0692_",
    "u_egress._0693_",
    "u_egress._0694_",
    "u_egress._0695_",
    "u_egress._0696_",
    "u_egress._0697_",
    "u_egress._0698_",
    "u_egress._0699_",
    "u_egress._0700_",
    "u_egress._0701_",
    "u_egress._0835_",
    "u_egress._0836_",
    "u_egress._0838_",
    "u_egress._0839_",
    "u_egress._0841_",
    "u_egress._0842_",
    "u_egress._0843_",
    "u_egress._0845_",
    "u_egress._0846_",
    "u_egress._0848_",
    "u_egress._0849_",
    "u_egress._0851_",
    "u_egress._0852_",
    "u_egress._0854_",
    "u_egress._0856_",
    "u_egress._0857_",
]

# ----------------------------------------------------------------------------
# ECO goals
# ----------------------------------------------------------------------------
# Bounds on the frozen figures, from the measured last trial of the ECO stage
# (run 032): 1,065 cells added (the 834 of the change, its gates, flops and
# ties, one scan_en leaf buffer, and 260 buffers and remapped gates of repair
# on the new logic and on one rerouted start net), 33 removed (the dead cone
# under except), none resized or moved, and 4,094 nets rerouted (1,065 new,
# 742 whose pins changed, 2,286 neighbours and clock and scan_en nets that the
# router laid again). Added cells and rerouted nets have about 2% above the
# trial for the spread of repair and routing; the rest are exact.
[[goal]]
figure = "cells_added"
max = 1090

[[goal]]
figure = "cells_removed"
max = 33

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 4175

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
reason = "releases 1.2 and 1.3 drop into the place of release 1.1, whose die, core and pins the SoC has placed; the start is 1.1's outline and pins as scripts/footprint_def.py wrote them from its final DEF"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------
# Release 1.5 is the production build at the specification's 155 MHz, the
# locked limits' period.
[[goal]]
figure = "period_ns"
max = 6.451

# The metal fill is added after extraction. Its setup cost at slow is
# estimated on each filled GDS by scripts/fill_coupling.py (0.031 ns on
# release 1.4's, run 042), and the slack at slow covers that estimate.
[[goal]]
figure = "setup_slack_ns"
min = 0.031

# The sustained workload at the typical corner at 155 MHz. The bounds are
# release 1.3's goals at 170 MHz scaled by 155/170 (release 1.2 took
# 85.64 mW at 155 MHz, run 037).
[[goal]]
figure = "power_mw"
max = 91

[[goal]]
figure = "clock_power_mw"
max = 17.3

[[goal]]
figure = "sequential_power_mw"
max = 34.6

[[goal]]
figure = "combinational_power_mw"
max = 24.6

[[goal]]
figure = "macro_power_mw"
max = 18.2

# Mean register arrival within 40 ps of release 1.1's on sign-off's
# extraction (1.678 ns slow, 0.722 ns fast), for which the SoC's tree is
# balanced.
[[goal]]
figure = "clock_arrival_clk_func_slow_1p08V_125C_ns"
min = 1.638
max = 1.718

[[goal]]
figure = "clock_arrival_clk_func_fast_1p32V_m40C_ns"
min = 0.682
max = 0.762

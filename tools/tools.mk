# ============================================================================
# tools.mk  Commands of the synthesis, layout and check tools
# ============================================================================

SYNTHESIS   = gatesyn
LAYOUT      = laypnr
SIMULATOR   = poppy
EQUIVALENCE = eqcheck

# Synthesis reads its settings from the environment (flow/config.mk)
RUN_SYNTHESIS = $(SYNTHESIS) tools/synth.tcl

# A layout stage is one Tcl script of OpenROAD commands
RUN_LAYOUT    = $(LAYOUT) -exit

# Stage scripts source a hook of this folder where one exists
export HOOKS  = tools/hooks

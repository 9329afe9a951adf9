# ============================================================================
# layer_rc.tcl  Layer values for estimates, fitted to the flow's extraction
# ============================================================================

# Written by scripts/wire_table.py from 3200 sampled nets of one
# routed layout: capacitance and resistance per micron of each layer fitted
# by least squares to the flow's extraction, capacitance scaled for each
# corner as the extraction is. Do not edit; run make layer-rc.

# slow
set_layer_rc -corner slow -layer Metal1    -resistance 8.54576e-03 -capacitance 1.00000e-10
set_layer_rc -corner slow -layer Metal2    -resistance 4.33647e-04 -capacitance 2.09047e-04
set_layer_rc -corner slow -layer Metal3    -resistance 4.37998e-04 -capacitance 2.09047e-04
set_layer_rc -corner slow -layer Metal4    -resistance 4.38390e-04 -capacitance 2.09047e-04
set_layer_rc -corner slow -layer Metal5    -resistance 4.38722e-04 -capacitance 2.09047e-04
set_layer_rc -corner slow -layer TopMetal1 -resistance 7.87476e-06 -capacitance 2.29593e-04
set_wire_rc -corner slow -clock -resistance 4.38390e-04 -capacitance 2.09047e-04
set_wire_rc -corner slow -signal -resistance 1.52298e-03 -capacitance 2.71708e-04

# fast
set_layer_rc -corner fast -layer Metal1    -resistance 8.54576e-03 -capacitance 1.00000e-10
set_layer_rc -corner fast -layer Metal2    -resistance 4.33647e-04 -capacitance 1.64251e-04
set_layer_rc -corner fast -layer Metal3    -resistance 4.37998e-04 -capacitance 1.64251e-04
set_layer_rc -corner fast -layer Metal4    -resistance 4.38390e-04 -capacitance 1.64251e-04
set_layer_rc -corner fast -layer Metal5    -resistance 4.38722e-04 -capacitance 1.64251e-04
set_layer_rc -corner fast -layer TopMetal1 -resistance 7.87476e-06 -capacitance 1.80395e-04
set_wire_rc -corner fast -clock -resistance 4.38390e-04 -capacitance 1.64251e-04
set_wire_rc -corner fast -signal -resistance 1.52298e-03 -capacitance 2.13485e-04


# ============================================================================
# config.mk  Flow settings by stage
# ============================================================================

THREADS ?= 8
export THREADS

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
PDK_ROOT      ?= /opt/pdk
FLOW_HOME     ?= /opt/orfs/flow
KIT            = $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_FLOW       = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM           = RM_IHPSG13_1P_256x32_c2_bm_bist

# Technology and cell views are the layout flow's own copies, the ones that
# sign-off reads; the SRAM's come from the kit.
export TECH_LEF   = $(KIT_FLOW)/lef/sg13g2_tech.lef
export CELL_LEFS  = $(KIT_FLOW)/lef/sg13g2_stdcell.lef $(KIT)/sg13g2_sram/lef/$(SRAM).lef
export SLOW_LIBS  = $(KIT_FLOW)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIBS  = $(KIT_FLOW)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                    $(KIT)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib
export TYP_LIBS   = $(KIT_FLOW)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                    $(KIT)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib
export CELL_GDS   = $(KIT_FLOW)/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/$(SRAM).gds
export RC_SCRIPT  = $(KIT_FLOW)/setRC.tcl
export RCX_RULES  = $(KIT_FLOW)/IHP_rcx_patterns.rules
export VIA_RESISTANCE = Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2
export RC_SPREAD  = slow 1.12 fast 0.88
# Layer values for the estimates, fitted to the flow's extraction of a routed
# layout for each corner (make layer-rc writes the file)
export LAYER_RC  ?= flow/layer_rc.tcl
export LAYER_MAP  = $(KIT_FLOW)/sg13g2.lyt
export SRAM_MASTER = $(SRAM)

# Scan flops and delay cells are the flow's own choice, and latches and the
# plain clock gate have no place in this design. Layout may use the delay
# cells for hold and the antenna diode.
export DONT_USE        = sg13g2_sighold sg13g2_lgcp_1 sg13g2_sdf* sg13g2_dl* sg13g2_antennanp
export LAYOUT_DONT_USE = sg13g2_sighold sg13g2_lgcp_1 sg13g2_sdf* sg13g2_dlh* sg13g2_dll*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export TOP        = pde
LANES            ?= 4
export LANES
export SYNTH_SDC  = constraints/pde_func.sdc
export SIGNOFF_SDC_DIR = /opt/signoff
export SYNTH_KEEP = pde_reset pde_ingress pde_phasor pde_forward pde_tone_bank \
                    pde_lane pde_engine pde_regfile pde_egress

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The core is sized for 63% of the cells as placed, estimated as their
# synthesized area at scan size times this growth, which run 027 measured
# (placement, the clock tree, hold cells and repair). The die goal of at most
# 4.24 mm2 holds the retimed engine's larger area to 62.3% or more.
export UTILIZATION    = 0.63
export PLACED_GROWTH  = 1.13
export ASPECT         = 1.6
export CORE_MARGIN    = 10.08
export MACRO_HALO     = 6.0
export ROW_MIN_WIDTH  = 2644
export REGION_DENSITY = 0.66
# The register file's bit columns; the engine takes what the lanes and the
# register file leave.
export REGFILE_DENSITY = 0.45
# The engine is one block over the band between the SRAM rows, at the
# density of the compact layout of run 016, and the lanes share what it
# leaves. At zero it takes whatever the lanes leave.
export ENGINE_DENSITY = 0.56
export PIN_PITCH      = 5.04
# Die, core and pins are those of release 1.1, which the SoC has placed. The
# core is the die less CORE_MARGIN, and the netlist no longer sizes it.
export FOOTPRINT      = flow/footprint.def

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
export SCAN_CHAINS    = 8
export SCAN_BUFFER    = sg13g2_buf_4
export SCAN_FANOUT    = 8

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY  = 0.68
# Timing-driven placement and its repair take the 170 MHz period: at the
# specification's 6.451 ns the lanes' registers spread further, and the same
# tree put each stage 5 to 20 ps later and the mean 80 ps late (run 043).
export PLACEMENT_PERIOD = 5.882
export PLACE_SEED     = 1
export PLACE_ROUTABILITY = 1
export PADDED_CELLS   = u_engine.u_regfile.*
export PADDED_CONES   = u_engine.u_sequencer.fetched*
export PADDING_SITES  = 1
export TIE_HIGH       = sg13g2_tiehi
export TIE_LOW        = sg13g2_tielo
export TIE_BUFFERS    = sg13g2_buf_*
export TIE_INVERTERS  = sg13g2_inv_*

# ----------------------------------------------------------------------------
# Clock tree and timing repair
# ----------------------------------------------------------------------------
# Leaves take the first buffer, and the next where a clock pin sees more
# than CTS_LEAF_SLEW at the slow corner (ns). The bound sits below the
# sign-off limit (150 ps at the typical corner) because routed leaf wires
# carry about a third more than this stage's estimate. An sg13g2_buf_2 leaf
# drives its eight registers as fast as an sg13g2_buf_4 and loads its
# level-2 buffer less: on the routed layout of run 046, every sg13g2_buf_4
# leaf as an sg13g2_buf_2 moved the mean flop arrival 2 ps at slow.
export CTS_LEAF_BUFFERS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export CTS_LEAF_SLEW  = 0.130
# Level 2, then every level above
export CTS_BUFFERS    = sg13g2_buf_8 sg13g2_buf_16
export CTS_CLUSTER    = 8
export CTS_GATE_CLUSTER = 4
export CTS_PORT_LOADS = 1
export CTS_UNGATED_JOIN = 3
export CTS_LEAF_SPAN  = 120
export CTS_MACRO_ADVANCE = 3
export CLOCK_GATE     = sg13g2_slgcp_1
# The root buffers stand on a site of their own beside the clk pin, with
# room for a chain cell or two (um).
export CLOCK_ROOT_BUFFER = sg13g2_buf_16
export CLOCK_ROOTS       = 2
export CLOCK_ROOT_ROOM   = 28
# The SoC tree is balanced for release 1.1's mean flop arrival (sign-off,
# run 033), which the final layout keeps within the tolerance (ns).
export CLOCK_BALANCE  = slow 1.678 fast 0.722
export CLOCK_BALANCE_TOLERANCE = 0.040
# Register groups later or earlier than the mean by CLOCK_GROUP_TOLERANCE at
# the tree stage are balanced by the sizes of their own tree's buffers above
# the leaves (CLOCK_GROUP_SIZES) or by a buffer in front of them
# (CLOCK_GROUP_DELAYS).
export CLOCK_GROUP_TOLERANCE = 0.05
export CLOCK_GROUP_SIZES  = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CLOCK_GROUP_DELAYS = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_dlygate4sd1_1
# The routed layout's mean is trimmed toward the balance point at both
# corners, as sign-off's extraction reads it (CLOCK_SIGNOFF_OFFSET off the
# flow's, measured on the build of run 047), by the sizes of level-2 buffers
# (stage, then smaller, middle and larger size), in the share that leaves
# the larger corner's offset least. A size moves the slow mean three to
# sixteen times as far as the fast one, so where the corners part the trim
# stops short of CLOCK_TRIM_TOLERANCE; resizing every leaf as well moved the
# mean 20 ps and made the later rounds worse (run 044).
# A leaf may not slow its registers' edge past CLOCK_LEAF_SLEW at the slow
# corner, which is the sign-off limit of 150 ps at typical scaled by the
# slow-to-typical slew ratio of routed leaves.
export CLOCK_TRIM_STAGES = level2 sg13g2_buf_4,sg13g2_buf_8,sg13g2_buf_16
export CLOCK_SIGNOFF_OFFSET = slow -0.031 fast -0.012
# The tree stage's estimate reads the mean CLOCK_TREE_OFFSET off sign-off's:
# attempt 6 at seeds 1 to 3 read -0.198 to -0.187 ns at slow and -0.069 to
# -0.058 ns at fast (run 044). The stage aims CLOCK_TREE_AIM from the balance
# point, early, since the routed trim adds delay more finely than it takes it
# out.
export CLOCK_TREE_OFFSET = slow -0.192 fast -0.065
export CLOCK_TREE_AIM    = slow -0.010 fast -0.005
export CLOCK_ROOT_CELLS  = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 \
                           sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
export CLOCK_TRIM_TOLERANCE = 0.015
export CLOCK_LEAF_SLEW = 0.20
export HOLD_MARGIN    = 0.1
export SETUP_MARGIN   = 0.3
# Repair on global routes aims this far past zero, for what the calibrated
# estimates still miss of the extraction, in passes that stop at the first
# that gains less than ROUTE_REPAIR_GAIN (ns).
export ROUTE_SETUP_MARGIN  = 0.3
export ROUTE_REPAIR_PASSES = 4
export ROUTE_REPAIR_GAIN   = 0.01
export ECO_HOLD_MARGIN = 0.03
# Each round on the routed layout repairs setup to this margin on the flow's
# extraction. At 170 MHz six rounds at 0.1 ns left the sequencer at +0.033 ns
# at sign-off, and ten at 0.15 ns gave +0.107 ns (run 038).
export ECO_SETUP_MARGIN = 0.15
export ECO_ROUNDS     = 10
export ECO_PATIENCE   = 3
export ECO_HOLD_CELL = sg13g2_dlygate4sd3_1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export SIGNAL_LAYERS  = Metal2-TopMetal1
# Clock nets that drive no register or macro: TopMetal1 has a fiftieth of the
# thin metals' resistance
export CLOCK_LAYERS   = Metal5-TopMetal1
export CLOCK_ESTIMATE_LAYER = Metal4

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------
export FILL_CELLS     = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Fill keeps this far from drawn metal (um). Metal2 and Metal3 need the kit's
# least clearance to reach 35% density; the other layers keep it farther, to
# limit the coupling that extraction does not see.
export FILL_LAYERS        = Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
export FILL_CLEARANCE     = Metal1 1.0 Metal2 0.42 Metal3 0.42 Metal4 0.8 Metal5 0.6 TopMetal1 3.0
export FILL_DATATYPE      = 22
# The SRAMs' own layers stay free of fill over the macros.
export FILL_MACRO_KEEPOUT = Metal1 Metal2 Metal3 Metal4
# Activ fill, with GatPoly fill across it, goes where no cell or SRAM is: the
# core margin and the SRAM halos. It keeps this far from the die edge (um),
# the kit's largest front-end clearance beyond a wide NWell's nBuLay.
export FILL_FEOL_LAYERS   = Activ GatPoly
export FILL_FEOL_EDGE     = 2.1
export FILL_WORKERS       = 4

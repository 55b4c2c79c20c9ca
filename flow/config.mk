# ============================================================================
# config.mk : layout flow settings of ilkley_cip, by stage
# ============================================================================
#
# FLOW_ROOT (the checkout) and SYNTH_NETLIST (the synthesized netlist) are
# given by the make include that runs the flow.

export DESIGN_NAME      = ilkley_cip
export DESIGN_NICKNAME  = ilkley_cip
export PLATFORM         = asap7

# ------------------------------------------------------------------ libraries

# Slow corner, RVT with LVT beside it, as in synthesis. SLVT joins them in
# layout for the clock tree, whose insertion delay in LVT buffers was 394 ps
# against the 350 ps target, and for repair, within the 25% SLVT ceiling.
export CORNER           = WC
export ASAP7_USE_VT     = RVT LVT SLVT
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                          $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# DFFHQx4 and the negative-edge flops have no scan twin, and the platform's
# list is kept beside them. The platform sets this list, so it is overridden.
# Clock gates may be sized, though not to the wide DC variants.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*DC_ASAP7* DFFHQx4* DFFLQ* DHL* DLL*

# Setup is repaired at the slow corner and hold at the fast one. The SRAMs
# have one view, which serves both.
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------ synthesis

export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)
export SDC_FILE         = $(FLOW_ROOT)/flow/constraints/ilkley_cip.sdc
export SDC_MODE         = layout

# inputs that the constraints treat as asynchronous, with a bound and no delay
export ASYNC_INPUTS     = core_rst_n

# ------------------------------------------------------------------ floorplan

# The die is held to the outline of the RTL freeze, which gave the starting
# utilization of 53% (spares and taps included) at that netlist. The core
# keeps 2.16 um to the die, eight rows of taps' clearance, on every side.
export DIE_AREA              = 0 0 364.66 244.559
export CORE_AREA             = 2.16 2.16 362.448 242.19
export FLOORPLAN_UTILIZATION = 53
export PRE_FLOORPLAN_TCL     = $(FLOW_ROOT)/flow/floorplan.tcl

# scan flops replace the plain ones once the netlist is in the floorplan
export POST_FLOORPLAN_TCL    = $(FLOW_ROOT)/flow/scan_swap.tcl

# ------------------------------------------------------------------ macros

export MACRO_PLACEMENT_TCL   = $(FLOW_ROOT)/flow/macros.tcl
export MACRO_PLACE_HALO      = 1 1
export MACRO_ROWS_HALO_X     = 1
export MACRO_ROWS_HALO_Y     = 1

# channel between SRAM pairs whose pins face each other, gap between the
# stacked transpose pairs, and the share of each SRAM input's hold buffers
# that the pin-side strip keeps free
export MACRO_CHANNEL         = 15
export MACRO_STACK_GAP       = 1.08
export HOLD_BUFFERS_PER_PIN  = 5

# ------------------------------------------------------------------ taps, spares

export TAP_DISTANCE          = 25
export POST_TAPCELL_TCL      = $(FLOW_ROOT)/flow/spares.tcl
export SPARE_SHARE           = 2
export SPARE_REACH           = 20
export SPARE_CELLS           = NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R \
                               AO22x1_ASAP7_75t_R BUFx2_ASAP7_75t_R SDFHx1_ASAP7_75t_R
export SPARE_TIE_CELL        = TIELOx1_ASAP7_75t_R

# ------------------------------------------------------------------ power grid

export PDN_TCL               = $(FLOW_ROOT)/flow/pdn.tcl

# ------------------------------------------------------------------ placement

export PRE_IO_PLACEMENT_TCL  = $(FLOW_ROOT)/flow/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/scan_stitch.tcl
export PLACE_DENSITY         = 0.62
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1

# eight core chains and one fabric chain, as the scan ports number them
export SCAN_CHAINS           = core_clk:8 fabric_clk:1

# ------------------------------------------------------------------ clock tree

# core_clk is carried from its pin to the middle of the die by a trunk of
# buffers every CLOCK_TRUNK_SPACING um, and the tree is built from there.
export PRE_CTS_TCL           = $(FLOW_ROOT)/flow/cts.tcl
export CLOCK_TRUNK_PORT      = core_clk
export CLOCK_TRUNK_CELL      = BUFx24_ASAP7_75t_SL
export CLOCK_TRUNK_SPACING   = 150
export CLOCK_TRUNK_LAYERS    = M6-M7
export CTS_BUF_LIST          = BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL

# outputs that stitching left on a flop get this buffer
export OUTPUT_BUFFER_CELL    = BUFx4_ASAP7_75t_R

# Port budgets follow the tree, so the constraints are read again after it
# and repair runs then, in the hook.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL          = $(FLOW_ROOT)/flow/post_cts.tcl
export CONSTRAINTS_SDC       = $(FLOW_ROOT)/flow/constraints/ilkley_cip.sdc

# The margin covers the hold that timing of the whole chip loses against
# the block alone (4 to 6 ps) and the SRAMs' single view.
export SETUP_SLACK_MARGIN    = 0
export HOLD_SLACK_MARGIN     = 10

# The timing ECO on the routed design mends what routing took, with a small
# hold margin so that it pads only the ends that miss or nearly do.
export ECO_HOLD_MARGIN       = 2

# ------------------------------------------------------------------ routing

# Signals route on M2 to M7, since M8 and M9 belong to the chip's grid. A
# quarter of each layer is kept back from global routing, as the platform
# does at the floorplan.
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_ROOT)/flow/route.tcl
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export ROUTING_LAYER_ADJUSTMENT = 0.25

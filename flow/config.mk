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

# Slow corner, RVT with LVT beside it, as in synthesis.
export CORNER           = WC
export ASAP7_USE_VT     = RVT LVT
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                          $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# DFFHQx4 and the negative-edge flops have no scan twin, and the platform's
# list is kept beside them. The platform sets this list, so it is overridden.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*

# ------------------------------------------------------------------ synthesis

export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)
export SDC_FILE         = $(FLOW_ROOT)/flow/constraints/ilkley_cip.sdc
export SDC_MODE         = layout

# inputs that the constraints treat as asynchronous, with a bound and no delay
export ASYNC_INPUTS     = core_rst_n

# ------------------------------------------------------------------ floorplan

export FLOORPLAN_UTILIZATION = 53
export CORE_ASPECT_RATIO     = 0.6667
export CORE_MARGIN           = 2.16
export PRE_FLOORPLAN_TCL     = $(FLOW_ROOT)/flow/floorplan.tcl

# scan flops replace the plain ones once the netlist is in the floorplan
export POST_FLOORPLAN_TCL    = $(FLOW_ROOT)/flow/scan_swap.tcl

# ------------------------------------------------------------------ macros

export MACRO_PLACEMENT_TCL   = $(FLOW_ROOT)/flow/macros.tcl
export MACRO_PLACE_HALO      = 1 1
export MACRO_ROWS_HALO_X     = 1
export MACRO_ROWS_HALO_Y     = 1

# channel between SRAM pairs whose pins face each other, and the share of
# each SRAM input's hold buffers that the pin-side strip keeps free
export MACRO_CHANNEL         = 15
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

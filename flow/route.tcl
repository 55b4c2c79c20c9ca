# ============================================================================
# route.tcl : routing layers and capacity before global routing
# ============================================================================

# Signals stay on M2 to M7, since M8 and M9 belong to the chip's grid. The
# trunk and the upper levels of the clock tree keep to M6 and M7, and the
# nets into registers route with the signals.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_TRUNK_LAYERS)

# capacity kept back on each layer for the detailed router
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)

# The port budgets count from the mean clock arrival, which the constraints
# can only find once wires are estimated, so they are read again here.
estimate_parasitics -placement
read_sdc $::env(CONSTRAINTS_SDC)

# ----------------------------------------------------------------
# route_global_pre.tcl  Global routing capacity per layer
# ----------------------------------------------------------------

# Metal2 carries the pin escapes and crowds the detailed router, so global
# routing keeps most of it and half of Metal3 in reserve. These are set here,
# not in FASTROUTE_TCL, because the placer reads that file too.
set_global_routing_layer_adjustment Metal2        0.65
set_global_routing_layer_adjustment Metal3        0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15

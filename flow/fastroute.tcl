# ==============================================================================
# fastroute.tcl    Global routing layers and capacity
# ==============================================================================

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Metal2 carries the cell pins' escapes, so it is reserved most. Global
# routing read 0.65, 0.50, 0.15 and 0.15 as 1,150 tracks short once the gaps
# were widened, while no layer was more than 36% used (run R10).
set adjustments {0.50 0.30 0.10 0.10}
if {[info exists ::env(LAYER_ADJUSTMENTS)]} {
    set adjustments $::env(LAYER_ADJUSTMENTS)
}
foreach layer {Metal2 Metal3 Metal4 Metal5} adjustment $adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

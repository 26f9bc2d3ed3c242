# ============================================================================
# estimates.tcl
# Crowding factors of the fitted RC table
# ============================================================================

# The layout tool scales a layer's capacitance between a lone and a crowded
# wire, by how crowded the global routes around it are. The RC
# table gives the two factors of each layer as layer_crowding; a table
# without them leaves every layer at its plain value.
proc set_layer_crowding {layer lone crowded} {
  set_layer_rc -layer $layer -crowding [list $lone $crowded]
}

foreach layer $::signal_layers {
  set_layer_crowding $layer 1 1
}
if {[info exists ::layer_crowding]} {
  foreach {layer lone crowded} $::layer_crowding {
    set_layer_crowding $layer $lone $crowded
  }
}

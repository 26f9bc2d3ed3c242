# ============================================================================
# setup.tcl
# Setup repair options of the layout tool after the clock tree
# ============================================================================

# Without a failing path, the layout tool's setup repair still resizes and
# swaps the Vt of cells on paths that meet, for area. After the clock tree
# that moves slack away from what the post-CTS timing foretold, by up to
# 130 ps at sign-off. This option lets it change the cells of failing paths
# alone.
set ::late_setup_repair_options {-few_cells}

# ============================================================================
# tracks.tcl
# Track alignment after the platform's track set-up
# ============================================================================

# The layout tool's align_tracks moves each layer's track origin onto the
# site grid that initialize_floorplan laid down.
align_tracks

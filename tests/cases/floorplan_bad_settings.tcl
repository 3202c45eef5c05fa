# ============================================================================
# floorplan_bad_settings.tcl : settings that break the layer limit
# ============================================================================

set signal_max_layer met5

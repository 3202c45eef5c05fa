# ============================================================================
# eco_floorplan_settings.tcl : floorplan check settings of the ECO layout
# ============================================================================

# No hard blockage reserves space for the ECO, in the base or after it
set reserved_blockages 0

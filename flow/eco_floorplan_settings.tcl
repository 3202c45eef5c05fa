# ============================================================================
# eco_floorplan_settings.tcl : floorplan check settings of the ECO layout
# ============================================================================

# The ECO stage removes the two hard blockages when it takes the space
set reserved_blockages 0

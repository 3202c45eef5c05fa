# ============================================================================
# eco_repair.tcl : laypnr repair settings for the ECO stage
# ============================================================================

# The new logic is small, so area is cheap against slack, and every end
# within reach is closed rather than only the worst
set_opt_config -area_per_period 20 -close_reachable 1

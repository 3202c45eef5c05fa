# ============================================================================
# place.tcl : global placement, scan stitch and detailed placement
# ============================================================================

set stage_in pdn
source flow/read_design.tcl

set_routing_layers -signal $signal_min_layer-$signal_max_layer
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source flow/scan_stitch.tcl

# scan_en is held by case analysis in both modes, so its net needs
# -case_ports to get a buffer tree.
estimate_parasitics -placement
repair_design -case_ports

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose

write_db  $::env(FLOW_DIR)/placed.odb
write_def $::env(FLOW_DIR)/placed.def
write_verilog $::env(FLOW_DIR)/placed.v

# ----------------------------------------------------------------------------
# Placed timing, ss 1.60 V 100 C
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay min_max -format full_clock_expanded -fields {slew capacitance fanout} -digits 3
report_wns -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 3 > $::env(FLOW_DIR)/placed_worst20.rpt
check_setup -verbose

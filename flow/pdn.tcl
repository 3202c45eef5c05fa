# ============================================================================
# pdn.tcl : power grid
# ============================================================================

set stage_in floorplan
source flow/read_design.tcl

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# met1 rails, met4 vertical and met5 horizontal straps. The met5 straps end
# on the east and west edges as block pins, where the chip's straps join.
# A met4 strap and its via stacks to met1 take about a quarter of the
# vertical tracks of its gcell. At a pair every 27.14 um the static drop was
# 0.54% (run record r06) while the global route ran single tracks short
# beside the straps, so the met4 pairs stand 54.28 um apart.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -pitch 5.44  -offset 0 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.60 -pitch 54.28 -offset 27.14
add_pdn_stripe -grid core -layer met5 -width 1.60 -pitch 27.20 -offset 13.60
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The macro's own met3 and met4 ring carries vccd1 and vssd1. The met5 straps
# run over the macro and drop onto the ring's met4 sides.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db  $::env(FLOW_DIR)/pdn.odb
write_def $::env(FLOW_DIR)/pdn.def

# ============================================================================
# picture.tcl : pictures of the placed design
# ============================================================================

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(FLOW_DIR)/placed.def

set supplies_off {-display_option {Nets/Power false} -display_option {Nets/Ground false}}

save_image -width 2000 {*}$supplies_off -display_option {Misc/Instances/Names false} \
  $::env(FLOW_DIR)/placed.png
save_image -width 2000 {*}$supplies_off -display_option {{Heat Maps/Placement Density} true} \
  $::env(FLOW_DIR)/density.png
save_image -width 2000 {*}$supplies_off -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
  $::env(FLOW_DIR)/congestion.png

# small copy for the README, with the density map, since single cells do
# not show at this size
save_image -width 640 {*}$supplies_off -display_option {Misc/Instances/Names false} \
  -display_option {{Heat Maps/Placement Density} true} $::env(FLOW_DIR)/placed_small.png

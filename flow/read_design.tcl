# ============================================================================
# read_design.tcl : libraries, views and a saved stage
# ============================================================================

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $::env(SRAM_LIB)

if {[info exists stage_in]} {
  read_db $::env(FLOW_DIR)/$stage_in.odb
  read_sdc $::env(SDC_FILE)
}

source $platform_dir/setRC.tcl

# ============================================================================
# read_corners.tcl : libraries by corner and a saved stage
# ============================================================================

source flow/settings.tcl

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corner_libs [dict create \
  slow    $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib \
  typical $lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib \
  fast    $lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]

# The kit's extraction rules by corner, the ones that sign-off reads
set rc_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set corner_rc_rules [dict create \
  slow    $rc_rules_dir/rules.openrcx.sky130A.max.calibre \
  typical $rc_rules_dir/rules.openrcx.sky130A.nom.calibre \
  fast    $rc_rules_dir/rules.openrcx.sky130A.min.calibre]

define_corners {*}$corners

# The SRAM has a typical view only, which serves every corner under the
# SDC's wider derate
foreach corner $corners {
  read_liberty -corner $corner [dict get $corner_libs $corner]
  read_liberty -corner $corner $::env(SRAM_LIB)
}

# ----------------------------------------------------------------------------
# Views and stage
# ----------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $::env(FLOW_DIR)/$stage_in.odb
read_sdc $::env(SDC_FILE)

source $platform_dir/setRC.tcl

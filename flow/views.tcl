# ============================================================================
# views.tcl : hand-off views of the routed block
# ============================================================================

set view     $::env(VIEW)
set out_base $::env(VIEW_BASE)
set top      $::env(DESIGN_TOP)
set stage_in routed

# The sign-off procedure that the SDC sources sets each port budget against
# the registers' mean clock arrival once the tree is built
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

if {$view eq "lef"} {
  read_db $::env(FLOW_DIR)/$stage_in.odb

  # Each layer in use is blocked over the whole die, so that the top routes
  # nothing across the block. Shapes grown by the default factor left a third
  # of met2 open in narrow gaps and took 400,000 pwell rectangles (20 MB).
  write_abstract_lef -bloat_occupied_layers $out_base.lef
  exit
}

if {$view eq "netlist"} {
  read_db $::env(FLOW_DIR)/$stage_in.odb
  write_verilog $out_base.v
  write_verilog -include_pwr_gnd $out_base.pg.v
  exit
}

# ----------------------------------------------------------------------------
# Timed session
# ----------------------------------------------------------------------------

source flow/read_corners.tcl
set_propagated_clock [all_clocks]

# The mode's SDC as the timer holds it, with the budgets of the sign-off
# procedure resolved to reference pins
if {$view eq "sdc"} {
  write_sdc $out_base.sdc
  exit
}

if {$view ne "corner"} {
  error "views: unknown view $view"
}

# ----------------------------------------------------------------------------
# Parasitics and timing model of one corner
# ----------------------------------------------------------------------------

# With more than one corner loaded the fast model takes the slow corner's
# clock-to-output, which would hide hold misses at the top.
if {[llength $corners] != 1} {
  error "views: a timing model needs exactly one corner, CORNERS is '$corners'"
}
set corner [lindex $corners 0]

extract_parasitics -ext_model_file [dict get $corner_rc_rules $corner] -for_timing
write_spef $out_base.spef

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_timing_model -corner $corner -library_name [file tail $out_base] -cell_name $top $out_base.lib

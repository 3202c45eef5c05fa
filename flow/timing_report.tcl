# ============================================================================
# timing_report.tcl : setup and hold slack of a routed design, one corner
# ============================================================================

set stage_in [expr {[info exists ::env(TIMING_STAGE)] ? $::env(TIMING_STAGE) : "routed"}]
set ::clock_tree_built 1
source flow/read_corners.tcl

if {[llength $corners] != 1} {
  error "timing_report: one corner a session, CORNERS is '$corners'"
}
set corner [lindex $corners 0]
set_propagated_clock [all_clocks]

# Wires extracted with the corner's own rules of the kit, as sign-off does
set spef $::env(TIMING_OUT).spef
extract_parasitics -ext_model_file [dict get $corner_rc_rules $corner] -for_timing
write_spef $spef
read_spef $spef

proc figure {command} {
  with_output_to_variable text $command
  if {![regexp {(-?[0-9]+\.[0-9]+)} $text -> value]} {
    error "timing_report: no figure in '$text'"
  }
  return $value
}

set row [list $corner \
  [figure {report_worst_slack -max -digits 3}] [figure {report_tns -max -digits 3}] \
  [figure {report_worst_slack -min -digits 3}] [figure {report_tns -min -digits 3}]]

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -digits 3
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

set out [open $::env(TIMING_OUT) w]
puts $out [join $row " "]
close $out
puts "timing_report: [join $row { }]"
file delete $spef

# ============================================================================
# place.tcl : global placement, scan stitch and detailed placement
# ============================================================================

set stage_in pdn
source flow/read_design.tcl

set_routing_layers -signal $signal_min_layer-$signal_max_layer
set_placement_padding -global -right $cell_padding
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ----------------------------------------------------------------------------
# Read registers
# ----------------------------------------------------------------------------

# Each read port is captured right at its dout pins, with no logic in front,
# because the data arrive half a cycle late. The capture registers are put
# just outside the face strip, one beside each pin, and held while the
# global placer arranges the logic around them.
set block [ord::get_db_block]
set read_offset [expr {round(($face_strip_height + 1.0) * [$block getDbUnitsPerMicron])}]
set read_registers {}
set macros 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getType] ne "BLOCK"} continue
  incr macros
  set face [$macro getBBox]
  foreach pin [$macro getITerms] {
    set net [$pin getNet]
    if {![string match dout1* [[$pin getMTerm] getName]] || $net eq "NULL"} continue
    set pin_box [$pin getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    foreach load [$net getITerms] {
      set register [$load getInst]
      if {$register eq $macro || ![[$register getMaster] isSequential]} continue
      if {[$pin_box yMax] > ([$face yMin] + [$face yMax]) / 2} {
        set y [expr {[$face yMax] + $read_offset}]
      } else {
        set y [expr {[$face yMin] - $read_offset - [[$register getMaster] getHeight]}]
      }
      $register setLocation [expr {$x - [[$register getMaster] getWidth] / 2}] $y
      $register setPlacementStatus FIRM
      lappend read_registers $register
    }
  }
}
puts "place: [llength $read_registers] read registers held at their pins"
if {[llength $read_registers] != 32 * $macros} {
  error "place: [llength $read_registers] read registers found, [expr {32 * $macros}] expected"
}

# ----------------------------------------------------------------------------
# Port clock gates
# ----------------------------------------------------------------------------

# The gate that drives a macro clock pin is held just off that pin, outside
# the face strip where the pin is on a north or south face, so that the
# gated clock stays a few um of wire.
set gate_gap [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
set port_gates {}
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getType] ne "BLOCK"} continue
  set face [$macro getBBox]
  foreach pin_name {clk0 clk1} {
    set pin [$macro findITerm $pin_name]
    set gate ""
    if {[$pin getNet] ne "NULL"} {
      foreach driver [[$pin getNet] getITerms] {
        if {[$driver isOutputSignal] && [string match *sdlclkp* [[[$driver getInst] getMaster] getName]]} {
          set gate [$driver getInst]
        }
      }
    }
    if {$gate eq ""} {
      error "place: no clock gate drives [$macro getName]/$pin_name"
    }
    set width  [[$gate getMaster] getWidth]
    set height [[$gate getMaster] getHeight]
    set pin_box [$pin getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set side [lindex [lsort -integer -index 1 [list \
      [list north [expr {[$face yMax] - $y}]] [list south [expr {$y - [$face yMin]}]] \
      [list east  [expr {[$face xMax] - $x}]] [list west  [expr {$x - [$face xMin]}]]]] 0 0]
    switch $side {
      north { $gate setLocation [expr {$x - $width / 2}] [expr {[$face yMax] + $read_offset}] }
      south { $gate setLocation [expr {$x - $width / 2}] [expr {[$face yMin] - $read_offset - $height}] }
      east  { $gate setLocation [expr {[$face xMax] + $gate_gap}] [expr {$y - $height / 2}] }
      west  { $gate setLocation [expr {[$face xMin] - $gate_gap - $width}] [expr {$y - $height / 2}] }
    }
    $gate setPlacementStatus FIRM
    lappend port_gates $gate
  }
}
puts "place: [llength $port_gates] port clock gates held at their macro pins"
if {[llength $port_gates] != 2 * $macros} {
  error "place: [llength $port_gates] port clock gates found, [expr {2 * $macros}] expected"
}

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------

# Synthesis hangs the constant inputs on one tie cell a value, with buffers
# behind it. The layout's timer takes a buffered constant for a constant
# and never repairs its edges, which sign-off times: such a tree reached
# 0.77 ns at ss (run record r10). The buffers go, and every tied pin gets a
# tie cell of its own 2 um away, which repair then leaves whole.
set tie_buffers {}
set todo {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend todo [$iterm getNet] }
  }
}
while {[llength $todo]} {
  set net [lindex $todo end]
  set todo [lrange $todo 0 end-1]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]]} continue
    lappend tie_buffers [$inst getName]
    lappend todo [[$inst findITerm X] getNet]
  }
}
if {[llength $tie_buffers]} {
  remove_buffers [get_cells $tie_buffers]
}
set tie_library [get_name [get_property [lindex [get_lib_cells sky130_fd_sc_hd__conb_1] 0] library]]
repair_tie_fanout -separation 2 $tie_library/sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 2 $tie_library/sky130_fd_sc_hd__conb_1/HI
puts "place: [llength $tie_buffers] buffers on constants removed"

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density
foreach inst [concat $read_registers $port_gates] {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source flow/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every port meets one buffer beside its pin, so that the integrator sees a
# known load and drive. buffer_ports leaves out ports under case analysis:
# scan_en gets its tree from repair_design, and scan_mode a buffer here.
buffer_ports -inputs -outputs
set scan_mode_net [[[ord::get_db_block] findBTerm scan_mode] getNet]
insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [$scan_mode_net getName] \
  -buffer_name scan_mode_buffer -net_name scan_mode_buffered

# scan_en is held by case analysis in both modes, so its net needs
# -case_ports to get a buffer tree.
estimate_parasitics -placement
repair_design -case_ports

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

source flow/corridor.tcl
clear_corridor placement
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

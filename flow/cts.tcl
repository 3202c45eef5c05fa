# ============================================================================
# cts.tcl : clock trees, timing repair at two corners
# ============================================================================

set stage_in placed
source flow/read_corners.tcl

set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -right $cell_padding
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock met3-$signal_max_layer

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source flow/netlist.tcl

# ----------------------------------------------------------------------------
# Port clock gates
# ----------------------------------------------------------------------------

# Every SRAM clock pin is driven by its port's clock gate alone. The gates
# stay on the tree as sinks of the register tree, and the tree builder
# balances each macro pin behind its gate against the registers. Taken off
# before the tree and hung on the input nets of leaf buffers after it, the
# gates left the SRAM clocks out of the builder's timing, and it built a
# tree 15 to 20 levels deep, 6.3 to 6.8 ns at ss against 4.4 to 4.9 ns with
# them. Each gate also added up to 204 um of wire to a net feeding several
# leaves.
set port_gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  foreach pin {clk0 clk1} {
    set driver [net_driver [[$inst findITerm $pin] getNet]]
    if {$driver eq "NULL" || ![string match *lclkp* [[[$driver getInst] getMaster] getName]]} {
      error "cts: [$inst getName]/$pin is not driven by a clock gate"
    }
    incr port_gates
  }
}
puts "cts: $port_gates SRAM clock pins behind port clock gates"

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The tree builder spends skew on timing unless bounded. Sign-off holds
# registers on port paths to 300 ps from the mean, so 200 ps leaves room.
set max_skew 0.20

# Sign-off limits the slew at register clock pins to 150 ps at the typical
# corner, and the tree is built at the slow one. The aim keeps 20 ps of the
# limit in reserve for the ECO's flops on existing leaves (130 ps at tt).
# Routed and extracted with the kit's rules, the pins' slews came out 1.63
# times as slow at ss as at tt (0.291 against 0.178 ns in run record r10),
# so the aim is 0.22 ns at ss.
set max_slew 0.22

# Leaves of at most 32 registers. A leaf may later take up to 4 more, which
# the slew reserve above covers: the ECO's flops join existing leaves.
set leaf_size 32
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

# Tree wires of at most 800 um between two of its cells. Without a bound, one
# clkbuf_16 drove two level-4 buffers 1.7 mm away, and their inputs came out
# at 0.53 ns at ss in sign-off's extraction, over the design's 0.5 ns.
set tree_wire_max 800

estimate_parasitics -placement
clock_tree_synthesis -max_skew $max_skew -max_slew $max_slew -buf_list $clock_buffers \
  -sink_clustering_size $leaf_size -distance_between_buffers $tree_wire_max

# ----------------------------------------------------------------------------
# Read-capture leaves
# ----------------------------------------------------------------------------

# The 32 read registers of a port stand in a row of about 400 um along the
# macro face. Clustered by count alone, a row became one leaf whose far
# registers saw 408 ps of slew at tt and 0.33 ns of extra latency with the
# kit's slow extraction rules. A leaf that holds read registers and spans
# more than 100 um is cut along its long side. Each further piece gets a
# copy of the leaf buffer at its centre, fed from the same net, so all
# pieces keep the leaf's depth in the tree.
set read_leaf_span [expr {100 * $dbu}]

set read_registers [dict create]
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getType] ne "BLOCK"} continue
  foreach pin [$macro getITerms] {
    set net [$pin getNet]
    if {![string match dout1* [[$pin getMTerm] getName]] || $net eq "NULL"} continue
    foreach load [$net getITerms] {
      set register [$load getInst]
      if {$register ne $macro && [[$register getMaster] isSequential]} {
        dict set read_registers [$register getName] 1
      }
    }
  }
}

set read_leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [net_driver $net]
  if {$driver eq "NULL" || [[$driver getInst] getMaster] eq "NULL"} continue
  if {![string match *clkbuf* [[[$driver getInst] getMaster] getName]]} continue
  set sinks {}
  set has_read 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    set inst [$iterm getInst]
    if {![[$inst getMaster] isSequential]} { set sinks {}; break }
    if {[dict exists $read_registers [$inst getName]]} { set has_read 1 }
    lappend sinks [list $iterm {*}[$inst getLocation]]
  }
  if {$has_read && [llength $sinks] > 1} { lappend read_leaves [list $net $driver $sinks] }
}

set leaf_pieces 0
foreach leaf $read_leaves {
  lassign $leaf net driver sinks
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($span_x, $span_y) <= $read_leaf_span} continue

  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set pieces {}
  set piece {}
  foreach sink $sinks {
    if {[llength $piece] > 0 && [lindex $sink $axis] - [lindex $piece 0 $axis] > $read_leaf_span} {
      lappend pieces $piece
      set piece {}
    }
    lappend piece $sink
  }
  lappend pieces $piece

  # The piece nearest the leaf buffer stays on it
  set leaf_buffer [$driver getInst]
  lassign [$leaf_buffer getLocation] bx by
  set keep 0
  set keep_distance 1e30
  for {set i 0} {$i < [llength $pieces]} {incr i} {
    set first [lindex $pieces $i 0]
    set distance [expr {abs([lindex $first $axis] - ($axis == 1 ? $bx : $by))}]
    if {$distance < $keep_distance} { set keep $i; set keep_distance $distance }
  }
  set feed [[$leaf_buffer findITerm A] getNet]
  for {set i 0} {$i < [llength $pieces]} {incr i} {
    if {$i == $keep} continue
    set piece [lindex $pieces $i]
    incr leaf_pieces
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_read_$leaf_pieces]
    set piece_net [odb::dbNet_create $block clknet_read_$leaf_pieces]
    $piece_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $piece_net
    set sum_x 0
    set sum_y 0
    foreach sink $piece {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $piece_net
      set sum_x [expr {$sum_x + [lindex $sink 1]}]
      set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    $buffer setLocation [expr {$sum_x / [llength $piece]}] [expr {$sum_y / [llength $piece]}]
    $buffer setPlacementStatus PLACED
  }
  puts [format "cts: leaf %s of %d registers over %.0f um cut into %d" [$net getName] \
    [llength $sinks] [expr {max($span_x, $span_y) / double($dbu)}] [llength $pieces]]
}
puts "cts: [llength $read_leaves] leaves hold read registers, $leaf_pieces buffers added"

# ----------------------------------------------------------------------------
# Port budgets against the tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Timing repair, slow and fast
# ----------------------------------------------------------------------------

# The test ports' case is lifted for the repair of their trees, as after
# global route
estimate_parasitics -placement
set test_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $test_ports
repair_design
set_case_analysis 0 $test_ports
repair_timing -setup_margin 0.05 -hold_margin 0.10
source flow/corridor.tcl
clear_corridor "clock tree"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The groups are placed on the logic as repair leaves it, since repair's
# repeaters on long nets (the scan-in chain along the south edge, up to
# 2.8 mm) are logic that a later fix may need to reach. Repair at the
# routing stage then leaves them alone, as dont_touch.
source flow/spares.tcl

# ----------------------------------------------------------------------------
# Feeds of copied leaves
# ----------------------------------------------------------------------------

# The read-leaf and spare-leaf copies hang clkbuf_16 inputs on the net that
# feeds the leaf buffer they copy, after the tree has sized its cells. One
# clkbuf_4 fed six of them and came out at 0.55 ns at ss, so the driver of
# every such net becomes a clkbuf_16.
set feed_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set feeds_sized 0
set feeds_seen {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_read_* [$inst getName]] && ![string match clkbuf_spare_* [$inst getName]]} continue
  set feed [[$inst findITerm A] getNet]
  if {[dict exists $feeds_seen [$feed getName]]} continue
  dict set feeds_seen [$feed getName] 1
  set driver [net_driver $feed]
  if {$driver eq "NULL"} continue
  set feeder [$driver getInst]
  if {![string match sky130_fd_sc_hd__clkbuf_* [[$feeder getMaster] getName]]} continue
  if {[$feeder getMaster] eq $feed_master} continue
  $feeder swapMaster $feed_master
  incr feeds_sized
}
puts "cts: [dict size $feeds_seen] nets feed leaf copies, $feeds_sized drivers made clkbuf_16"

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose

write_db  $::env(FLOW_DIR)/cts.odb
write_def $::env(FLOW_DIR)/cts.def

# ----------------------------------------------------------------------------
# Timing after the tree
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew -digits 3
report_clock_latency -digits 3
foreach corner $corners {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -format full_clock_expanded -digits 3
  report_checks -path_delay min -scenes $corner -format full_clock_expanded -digits 3
}
report_wns -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_setup -verbose

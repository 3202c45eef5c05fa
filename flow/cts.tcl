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
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder balances the SRAMs on a macro tree of their own, which
# clocks them well ahead of the registers they talk to. Their clock pins are
# taken off here and put at the level of the nearest register leaf once the
# tree stands.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    lappend sram_clock_pins $iterm [[$iterm getNet] getName]
    $iterm disconnect
  }
}
puts "cts: [expr {[llength $sram_clock_pins] / 2}] SRAM clock pins taken off"

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The tree builder spends skew on timing unless bounded. Sign-off holds
# registers on port paths to 300 ps from the mean, so 200 ps leaves room.
# Its default slew aim let a routed leaf of four flops reach 187 ps at tt,
# against sign-off's 150 ps, so leaves aim at 150 ps at ss. Leaf clusters
# span at most 60 um: the rows of 32 read registers along a macro face made
# leaves of about 400 um, which the kit's slow extraction rules put 0.33 ns
# behind the tree's mean.
set max_skew 0.20
set max_slew 0.15
set max_cluster_span 60
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

estimate_parasitics -placement
clock_tree_synthesis -max_skew $max_skew -max_slew $max_slew -buf_list $clock_buffers \
  -sink_clustering_max_diameter $max_cluster_span

# ----------------------------------------------------------------------------
# SRAM clock pins at the register leaves
# ----------------------------------------------------------------------------

# The clock port behind a net through buffers and inverters alone, or
# nothing behind a clock gate, whose leaves an SRAM must not share
proc ungated_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# Clock pin of a flip-flop or latch; clock gates (*lclkp*) do not count
proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  expr {[$master isSequential] && ![$master isBlock] && ![string match *lclkp* [$master getName]]
        && [[$iterm getMTerm] getSigType] eq "CLOCK"}
}

# Leaf nets of each clock: driven by a tree buffer, with register clock
# pins as their only loads. Nets that also feed buffers or clock gates sit
# higher in the tree and would clock an SRAM early.
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set registers 0
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[is_register_clock $iterm]} {
      incr registers
    } else {
      incr others
    }
  }
  if {$driver eq "" || $registers == 0 || $others > 0} continue
  lappend leaves [list $net {*}[$driver getLocation] [ungated_source $net]]
}

set sram_leaves 0
foreach {iterm root} $sram_clock_pins {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf net lx ly source
    if {$source ne $root} continue
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf of $root for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }

  # A copy of the leaf's buffer, beside it and fed from the same net, drives
  # the SRAM pin alone. Hung on the leaf itself, a pin 700 um away slowed the
  # edges of 47 registers on that leaf to 290 ps at tt.
  set leaf_buffer [[net_driver $best] getInst]
  incr sram_leaves
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_sram_$sram_leaves]
  set net [odb::dbNet_create $block clknet_sram_$sram_leaves]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm X] connect $net
  $iterm connect $net
  $buffer setLocation {*}[$leaf_buffer getLocation]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s/%s beside %s, %.0f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$leaf_buffer getName] [expr {$best_distance / double($dbu)}]]
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Port budgets against the tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Timing repair, slow and fast
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup_margin 0.05 -hold_margin 0.10
source flow/corridor.tcl
clear_corridor "clock tree"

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

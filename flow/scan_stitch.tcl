# ============================================================================
# scan_stitch.tcl : stitch scan chains by location
# ============================================================================

# Needs settings.tcl. Chains are cut from each clock domain's flops in
# vertical stripes and run up and down each stripe in 20 um bands.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source flow/netlist.tcl

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

# A tie cell or buffer left with no load goes, and so do its own drivers
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    set driver [net_driver $net]
    if {$loads > 0 || $driver eq "NULL"} return
    set inst [$driver getInst]
    set next NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set next [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# ----------------------------------------------------------------------------
# Flops by clock domain
# ----------------------------------------------------------------------------

set domain_flops [dict create]
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
  set clock [clock_source [$inst findITerm CLK]]
  if {![dict exists $scan_chain_clocks $clock]} {
    error "scan_stitch: [$inst getName] is clocked from '$clock', which has no chains"
  }
  lassign [$inst getLocation] x y
  dict lappend domain_flops $clock [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

set chains [dict create]
dict for {clock chain_ids} $scan_chain_clocks {
  if {![dict exists $domain_flops $clock]} {
    error "scan_stitch: no flops in $clock for chains $chain_ids"
  }
  set flops [lsort -real -index 1 [dict get $domain_flops $clock]]
  set count [llength $flops]
  set stripes [llength $chain_ids]
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set first [expr {$stripe * $count / $stripes}]
    set last  [expr {($stripe + 1) * $count / $stripes - 1}]
    set keyed {}
    foreach flop [lrange $flops $first $last] {
      lassign $flop inst x y
      set band [expr {int($y / 20.0)}]
      lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    set order [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }]

    # A chain never ends on a synchronizer's first stage, whose output must
    # feed its second stage alone; the last other flop moves to the end.
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
      if {![string match $synchronizer_first_stage [[lindex $order $index] getName]]} break
    }
    if {$index < 0} {
      error "scan_stitch: chain [lindex $chain_ids $stripe] holds only synchronizer first stages"
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    dict set chains [lindex $chain_ids $stripe] $order
  }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

dict for {chain order} $chains {
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $order {
    set data [$inst findITerm SCD]
    $data disconnect
    $data connect $net
    set net [output_net $inst]
  }

  # The output keeps the buffer that drove its constant, where it has one
  set old [$scan_out getNet]
  set driver [net_driver $old]
  if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
    set input [[$driver getInst] findITerm A]
    set tie [$input getNet]
    $input disconnect
    $input connect $net
    remove_dead_drivers $tie
  } else {
    $scan_out disconnect
    $scan_out connect $net
    remove_dead_drivers $old
  }
  puts "scan_stitch: chain $chain, [llength $order] flops"
}

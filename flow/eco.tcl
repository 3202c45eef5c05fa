# ============================================================================
# eco.tcl : functional ECO on the routed base database
# ============================================================================

set stage_in routed
set ::clock_tree_built 1
source flow/read_corners.tcl

set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock met3-$signal_max_layer

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set eco_dir $::env(ECO_DIR)

source flow/netlist.tcl
source flow/eco_settings.tcl
source flow/npc_fill.tcl
source $eco_dir/edit.tcl

set started [clock seconds]

# ----------------------------------------------------------------------------
# Base state
# ----------------------------------------------------------------------------

# Placement and master of every cell at the start, to count what moved
set base_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters && ![$inst isFixed]} continue
  dict set base_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# Cells of the base stay locked through the edit, its repair and the
# legalization of new cells, so that only new cells move. They are placed
# again before the database is written.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $base_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}

proc escaped {name} { string map {[ \\[ ] \\]} $name }
proc unescaped {name} { string map {\\[ [ \\] ]} $name }

# Registers, clock gates and macros by their RTL name
set state_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    dict set state_cells [lindex [split [unescaped [$inst getName]] "$"] 0] $inst
  }
}

# ----------------------------------------------------------------------------
# SRAM antenna areas
# ----------------------------------------------------------------------------

# As in the base route: the run-time LEF copy gives the SRAM inputs a gate
# area, which the kit LEF in the database lacks.
set sram [[ord::get_db] findMaster $sram_master]
set pin ""
set lef [open $::env(SRAM_ANTENNA_LEF)]
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
  } elseif {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.]+)} $line -> area] && $pin ne ""} {
    set mterm [$sram findMTerm $pin]
    if {![$mterm hasDefaultAntennaModel]} {
      [$mterm createDefaultAntennaModel] addGateAreaEntry $area
    }
  }
}
close $lef

# ----------------------------------------------------------------------------
# Fill out, reserved space freed
# ----------------------------------------------------------------------------

# Decap and fill come out everywhere and go back in after the edit, as the
# base put them in ahead of its router. Endcaps and taps are fixed and stay.
set removed_fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters && ![$inst isFixed]} {
    odb::dbInst_destroy $inst
    incr removed_fill
  }
}
puts "eco: $removed_fill fill and decap cells taken out"

# The hard blockages are the ECO reservation. Each row through them gets
# back the taps that the floorplan took out, on the pitch of the taps to
# either side in the same row.
set reserved {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend reserved [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}
if {[llength $reserved] != $reserved_areas} {
  error "eco: [llength $reserved] hard blockages found, $reserved_areas planned"
}

set tap [[ord::get_db] findMaster $tap_master]
set taps_added 0
foreach area $reserved {
  lassign $area x0 y0 x1 y1
  set row_taps [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tap} continue
    lassign [$inst getLocation] x y
    if {$y >= $y0 - [$tap getHeight] && $y < $y1} {
      dict lappend row_taps $y [list $x [$inst getOrient]]
    }
  }
  dict for {y row} $row_taps {
    if {[llength $row] < 2} continue
    set row [lsort -integer -index 0 $row]
    set xs [lmap entry $row { lindex $entry 0 }]
    set pitch [tcl::mathfunc::min {*}[lmap a [lrange $xs 0 end-1] b [lrange $xs 1 end] { expr {$b - $a} }]]
    set first [lindex $xs 0]
    for {set x $first} {$x < $x1} {incr x $pitch} {
      if {$x < $x0 || $x + [$tap getWidth] > $x1 || $x in $xs} continue
      set inst [odb::dbInst_create $block $tap "ECO_TAP_$taps_added"]
      $inst setOrient [lindex $row 0 1]
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      incr taps_added
    }
  }
}
puts "eco: [llength $reserved] reserved areas freed, $taps_added taps put back"

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------

proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  expr {[$master isSequential] && ![$master isBlock] && ![string match *lclkp* [$master getName]]
        && [[$iterm getMTerm] getSigType] eq "CLOCK"}
}

# The clock port or clock gate at the root of a clock net, through the
# tree's buffers and inverters
proc clock_root_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [list port [$bterm getName]] }
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return [list gate [lindex [split [unescaped [$inst getName]] "$"] 0]]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# Leaves are tree nets with register clock pins as their only loads
set leaves {}
set largest_leaf 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [net_driver $net]
  if {$driver eq "NULL"} continue
  set sinks 0
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[is_register_clock $iterm]} { incr sinks } else { incr others }
  }
  if {$sinks == 0 || $others > 0} continue
  lappend leaves [list $net [$driver getInst] [clock_root_of $net]]
  dict set leaf_sinks $net $sinks
  set largest_leaf [expr {max($largest_leaf, $sinks)}]
}
puts "eco: [llength $leaves] clock leaves, the largest with $largest_leaf registers"

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------

global_route -start_incremental

set new_cells {}
set spliced_cells {}
set changed_nets [dict create]
proc touch {net} {
  if {$net ne "NULL"} { dict set ::changed_nets [$net getName] 1 }
}

# Copied gates and their output nets
set gate_nets [dict create]
foreach gate $eco_gates {
  lassign $gate index master_name out_pin pins
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "eco: no master $master_name" }
  set inst [odb::dbInst_create $block $master "eco_gate_$index"]
  set net  [odb::dbNet_create $block "eco_net_$index"]
  [$inst findITerm $out_pin] connect $net
  dict set gate_nets $index $net
  lappend new_cells $inst
  if {$master_name ne $tie_master} { lappend spliced_cells $inst }
  touch $net
}

# New registers, as scan twins, with outputs named as synthesis names them
set register_nets [dict create]
set new_registers {}
foreach entry $eco_registers {
  lassign $entry name master_name clock connections
  if {![regexp {^sky130_fd_sc_hd__(df[a-z]+)_(\d+)$} $master_name -> kind drive]} {
    error "eco: new register $name is a $master_name, which has no scan twin"
  }
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__s${kind}_$drive]
  set inst [odb::dbInst_create $block $master [escaped $name]]
  set key [lindex [split $name "$"] 0]
  set net [odb::dbNet_create $block [escaped $key]]
  [$inst findITerm Q] connect $net
  dict set register_nets $key $net
  lappend new_cells $inst
  lappend spliced_cells $inst
  lappend new_registers [list $inst $clock $connections]
  touch $net
}

# The net behind a reference of the edit. Nets of the base that new logic
# reads are noted, to be given branch buffers once the new cells are placed.
set read_nets [dict create]
proc reference_net {reference} {
  lassign $reference kind name pin
  set net [base_net $reference]
  if {$kind in {register net port} && $name ni $::held_ports} {
    dict set ::read_nets [$net getName] 1
  }
  return $net
}

set tie_count 0
proc base_net {reference} {
  global block
  lassign $reference kind name pin
  switch $kind {
    new          { return [dict get $::gate_nets $name] }
    new_register { return [dict get $::register_nets $name] }
    register {
      if {![dict exists $::state_cells $name]} { error "eco: register $name is not in the database" }
      set iterm [[dict get $::state_cells $name] findITerm $pin]
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $block "[[$iterm getInst] getName]_$pin"]
      }
      return [$iterm getNet]
    }
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "eco: net $name is not in the database" }
      return $net
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} { error "eco: no port $name" }
      return [$bterm getNet]
    }
    tie {
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster $::tie_master] "eco_tie_$::tie_count"]
      set net [odb::dbNet_create $block "eco_tie_net_$::tie_count"]
      incr ::tie_count
      [$tie findITerm [expr {$name ? "HI" : "LO"}]] connect $net
      lappend ::new_cells $tie
      return $net
    }
  }
  error "eco: unknown reference $reference"
}

proc connect_pin {inst pin reference} {
  set net [reference_net $reference]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
  $iterm connect $net
  touch $net
}

foreach gate $eco_gates {
  lassign $gate index master_name out_pin pins
  set inst [$block findInst "eco_gate_$index"]
  foreach pair $pins { connect_pin $inst {*}$pair }
}
foreach entry $new_registers {
  lassign $entry inst clock connections
  foreach pair $connections { connect_pin $inst {*}$pair }
}

# Cut inputs take the new logic; what no longer has a load is swept below
set dead_nets {}
foreach entry $eco_rewire {
  lassign $entry target pin reference
  if {$target eq "port"} {
    # An output port keeps its port buffer, whose input moves
    set driver [net_driver [[$block findBTerm $pin] getNet]]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      error "eco: output $pin has no port buffer"
    }
    set iterm [[$driver getInst] findITerm A]
  } else {
    set inst [$block findInst $target]
    if {$inst eq "NULL"} { error "eco: no cell $target" }
    set iterm [$inst findITerm $pin]
  }
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [reference_net $reference]
  touch [$iterm getNet]
  touch $old
  lappend dead_nets [$old getName]
}

# Removed registers leave their chain, which closes behind them
set removed_registers 0
set removed_outputs {}
foreach name $eco_removed {
  set inst [$block findInst $name]
  set output [[$inst findITerm Q] getNet]
  set scan_in [[$inst findITerm SCD] getNet]
  set previous ""
  set net $scan_in
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[llength [$net getBTerms]]} {
      set previous "port [[lindex [$net getBTerms] 0] getName]"
      break
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set previous [[$driver getInst] getName]
    set input [[$driver getInst] findITerm A]
    if {[[[$driver getInst] getMaster] isSequential] || $input eq "NULL"} break
    set net [$input getNet]
  }

  # The next scan-data pin, or the scan output's port buffer, can sit
  # behind repeaters that repair put on the Q net. Each such pin moves to
  # the removed flop's own scan input, and the repeaters are swept.
  set links {}
  set pending [list [list $output 0]]
  while {[llength $pending]} {
    lassign [lindex $pending end] net inverted
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {$load eq $inst || ![$iterm isInputSignal]} continue
      set master [[$load getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD" || ![dict exists $base_cells [$load getName]]} {
        lappend links [list $iterm $inverted]
      } elseif {[regexp {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal)\w*_\d+$} $master -> repeater]} {
        set out [[$load findITerm [expr {[string match *inv $repeater] ? "Y" : "X"}]] getNet]
        if {$out eq "NULL"} continue
        if {[llength [$out getBTerms]]} {
          lappend links [list $iterm $inverted]
        } else {
          lappend pending [list $out [expr {$inverted ^ [string match *inv $repeater]}]]
        }
      }
    }
  }
  if {[llength $links] != 1} { error "eco: $name leads its chain to [llength $links] places" }

  # The closed link reaches from the removed flop's neighbour to its next
  # flop, which can be far off. A new buffer drives it, since the cell of
  # the base that drove the scan input is held and repair could not size
  # it. Where the next flop was removed first, its own link buffer moves.
  lassign [lindex $links 0] iterm inverted
  if {$inverted} { error "eco: the scan path behind $name inverts" }
  set old [$iterm getNet]
  set next [[$iterm getInst] getName]
  $iterm disconnect
  if {[dict exists $base_cells $next]} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $branch_buffer] "eco_link_$removed_registers"]
    set link [odb::dbNet_create $block "eco_link_net_$removed_registers"]
    [$buffer findITerm A] connect $scan_in
    [$buffer findITerm X] connect $link
    $iterm connect $link
    lappend new_cells $buffer
    touch $link
  } else {
    $iterm connect $scan_in
  }
  touch $scan_in
  touch $old
  lappend dead_nets [$old getName]
  puts "eco: removed $name from leaf [[[$inst findITerm CLK] getNet] getName], chain bridged from $previous to $next"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      touch $net
      lappend dead_nets [$net getName]
    }
  }
  lappend removed_outputs [$output getName]
  odb::dbInst_destroy $inst
  incr removed_registers
}

# Sweep: a logic cell whose output drives nothing goes, and so do the
# cells before it that it was the last load of
set swept 0
while {[llength $dead_nets]} {
  set name [lindex $dead_nets end]
  set dead_nets [lrange $dead_nets 0 end-1]
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[llength [$net getBTerms]]} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads} continue
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || ![dict exists $base_cells [$inst getName]]} continue
    if {[$net getSigType] ne "SIGNAL"} continue

    # A cell with two outputs, such as a full adder, stays while the other
    # output is read, and loses only this one
    set live 0
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {![$iterm isOutputSignal] || $other eq "NULL" || [$other getName] eq $name} continue
      incr live [llength [$other getBTerms]]
      foreach load [$other getITerms] {
        if {[$load isInputSignal]} { incr live }
      }
    }
    if {$live} {
      $driver disconnect
    } else {
      foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$other getSigType] ne "SIGNAL" || [$other getName] eq $name} continue
        if {[$iterm isInputSignal]} { touch $other }
        lappend dead_nets [$other getName]
      }
      odb::dbInst_destroy $inst
      incr swept
    }
  }
  dict unset changed_nets $name
  odb::dbNet_destroy $net
}

# A removed register that logic of the base still reads would leave that
# logic undriven
foreach name $removed_outputs {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]]} {
    error "eco: [llength [$net getITerms]] pins still read $name, whose register is removed"
  }
}
puts "eco: [llength $eco_gates] gates and [llength $eco_registers] registers copied, $tie_count ties,\
  [llength $eco_rewire] inputs rewired, $removed_registers registers removed, $swept dead cells swept"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Each new cell starts at the mean of the cells and ports it connects to,
# new ones at their last estimate, over a few rounds. Reset, scan enable
# and other wide nets would pull every cell to their middle, so nets of more
# than wide_net_pins pins do not count.
set new_set [dict create]
foreach inst $new_cells { dict set new_set $inst 1 }
set anchors {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $wide_net_pins} continue
    foreach other [$net getITerms] {
      if {![dict exists $new_set [$other getInst]]} { lappend anchors [centre [$other getInst]] }
    }
  }
}
if {[llength $anchors] == 0} { error "eco: the new cells connect to nothing placed" }
set start [list [expr {[tcl::mathop::+ {*}[lmap a $anchors { lindex $a 0 }]] / [llength $anchors]}] \
                [expr {[tcl::mathop::+ {*}[lmap a $anchors { lindex $a 1 }]] / [llength $anchors]}]]
set position [dict create]
foreach inst $new_cells { dict set position $inst $start }

# A cell that has an area of its own is held inside it in every round
set area_of [dict create]
proc settle {rounds} {
  global new_cells new_set position area_of reserved wide_net_pins
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $new_cells {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $wide_net_pins} continue
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if {$cell eq $inst} continue
          lassign [expr {[dict exists $new_set $cell] ? [dict get $position $cell] : [centre $cell]}] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
          set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
          incr count
        }
      }
      if {$count == 0} continue
      set point [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      if {[dict exists $area_of $inst]} {
        set point [clamp $inst $point [lindex $reserved [dict get $area_of $inst]]]
      }
      dict set position $inst $point
    }
  }
}

# Centre of a cell held inside an area
proc clamp {inst point area} {
  lassign $area x0 y0 x1 y1
  lassign $point x y
  set half_width  [expr {[[$inst getMaster] getWidth] / 2.0}]
  set half_height [expr {[[$inst getMaster] getHeight] / 2.0}]
  list [expr {min(max($x, $x0 + $half_width), $x1 - $half_width)}] \
       [expr {min(max($y, $y0 + $half_height), $y1 - $half_height)}]
}

proc area_distance {point area} {
  lassign $area x0 y0 x1 y1
  lassign $point x y
  expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}
}

settle 30

# The spliced logic, ties aside, goes into the freed areas. Each cell takes
# the area nearest its estimate while that area's new cells cover less than
# reserved_fill of it, and the other area after that. A cell that finds
# both full stays nearest its loads.
set area_used [lrepeat [llength $reserved] 0.0]
set by_distance [lsort -real -index 1 [lmap inst $spliced_cells {
  list $inst [tcl::mathfunc::min {*}[lmap area $reserved { area_distance [dict get $position $inst] $area }]]
}]]
foreach entry $by_distance {
  set inst [lindex $entry 0]
  set size [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  set order [lsort -real -index 1 [lmap index [lsearch -all $reserved *] {
    list $index [area_distance [dict get $position $inst] [lindex $reserved $index]]
  }]]
  foreach choice $order {
    set index [lindex $choice 0]
    lassign [lindex $reserved $index] x0 y0 x1 y1
    if {[lindex $area_used $index] + $size <= $reserved_fill * ($x1 - $x0) * ($y1 - $y0)} {
      lset area_used $index [expr {[lindex $area_used $index] + $size}]
      dict set area_of $inst $index
      break
    }
  }
}
puts "eco: [dict size $area_of] of [llength $spliced_cells] spliced cells assigned to the freed areas,\
  [join [lmap used $area_used { format %.0f [expr {$used / $dbu / $dbu}] }] " and "] um2"
settle 30

# A base net that new logic reads through many pins, from far off, or as
# one of its wide nets gets one new buffer beside its driver, which takes
# all the new loads. The base net then gains a single load and a short
# stub, and repair can size and buffer the new side freely while the
# base's own drivers are held.
proc net_source {net} {
  set driver [net_driver $net]
  if {$driver ne "NULL"} { return [centre [$driver getInst]] }
  set box [[lindex [$net getBTerms] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set branches 0
foreach name [dict keys $read_nets] {
  set net [$block findNet $name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $new_set [$iterm getInst]]} { lappend loads $iterm }
  }
  if {[llength $loads] == 0} continue
  lassign [net_source $net] sx sy
  set lx [expr {[tcl::mathop::+ {*}[lmap iterm $loads { lindex [dict get $position [$iterm getInst]] 0 }]] / [llength $loads]}]
  set ly [expr {[tcl::mathop::+ {*}[lmap iterm $loads { lindex [dict get $position [$iterm getInst]] 1 }]] / [llength $loads]}]
  set reach [expr {(abs($lx - $sx) + abs($ly - $sy)) / $dbu}]
  if {[llength $loads] <= $branch_loads && [llength [$net getITerms]] <= $wide_net_pins && $reach <= $branch_reach} continue

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $branch_buffer] "eco_branch_$branches"]
  set output [odb::dbNet_create $block "eco_branch_net_$branches"]
  incr branches
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  touch $output
  lappend new_cells $buffer
  dict set new_set $buffer 1
  dict set position $buffer [list $sx $sy]
}
puts "eco: [dict size $read_nets] nets of the base read by new logic, $branches through branch buffers"

foreach inst $new_cells {
  lassign [dict get $position $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

# A start inside a macro would send the legalizer half the macro away, so
# such a cell starts just outside the face that is nearest, in wire, to
# the cells it connects to
proc wire_to_neighbours {inst x y} {
  set length 0.0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $::wide_net_pins} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      lassign [centre [$other getInst]] ox oy
      set length [expr {$length + abs($ox - $x) + abs($oy - $y)}]
    }
  }
  return $length
}

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
set strip [expr {round(($face_strip_height + 1.0) * $dbu)}]
foreach inst $new_cells {
  lassign [centre $inst] x y
  foreach box $macro_boxes {
    if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] - $strip || $y >= [$box yMax] + $strip} continue
    set height [[$inst getMaster] getHeight]
    set exits [list \
      [list [expr {[$box xMin] - 1}] $y] [list [expr {[$box xMax] + 1}] $y] \
      [list $x [expr {[$box yMin] - $strip - $height / 2.0}]] [list $x [expr {[$box yMax] + $strip + $height / 2.0}]]]
    set exit [lindex [lsort -real -index 0 [lmap point $exits {
      list [wire_to_neighbours $inst {*}$point] {*}$point }]] 0]
    $inst setLocation [expr {round([lindex $exit 1] - [[$inst getMaster] getWidth] / 2.0)}] \
      [expr {round([lindex $exit 2] - $height / 2.0)}]
  }
}

# Legalization keeps the cells of the areas inside them through a region
# of both, which goes again once they are placed
set region [odb::dbRegion_create $block eco_reserved]
$region setRegionType INCLUSIVE
foreach area $reserved { odb::dbBox_create $region {*}$area }
set group [odb::dbGroup_create $region eco_spliced]
foreach inst [dict keys $area_of] { $group addInst $inst }

set_placement_padding -global -right $cell_padding
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement

odb::dbGroup_destroy $group
odb::dbRegion_destroy $region


# ----------------------------------------------------------------------------
# Clock and scan of the new registers
# ----------------------------------------------------------------------------

# Scan flops of the base by the root of their clock
set root_of_net [dict create]
set scan_flops {}
foreach other [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdf* [[$other getMaster] getName]] || [dict exists $new_set $other]} continue
  set clock_net [[$other findITerm CLK] getNet]
  if {$clock_net eq "NULL"} continue
  if {![dict exists $root_of_net $clock_net]} { dict set root_of_net $clock_net [clock_root_of $clock_net] }
  lappend scan_flops [list $other {*}[centre $other] [dict get $root_of_net $clock_net]]
}

proc nearest {candidates x y} {
  set best ""
  set best_distance 1e30
  foreach candidate $candidates {
    lassign $candidate item cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $item
      set best_distance $distance
    }
  }
  list $best [expr {$best_distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set leaf_added [dict create]
foreach entry $new_registers {
  lassign $entry inst clock connections
  lassign [centre $inst] x y

  # Nearest leaf of the same root with room for one more register. A leaf
  # takes at most leaf_additions new flops, because flops packed into the
  # freed areas all lie nearest the same few leaves, and nine on one leaf
  # took its slew to 195 ps at tt.
  set candidates {}
  foreach leaf $leaves {
    lassign $leaf net driver root
    if {$root eq $clock && [dict get $leaf_sinks $net] < $largest_leaf
        && (![dict exists $leaf_added $net] || [dict get $leaf_added $net] < $leaf_additions)} {
      lappend candidates [list $net {*}[centre $driver]]
    }
  }
  lassign [nearest $candidates $x $y] leaf leaf_distance
  if {$leaf eq ""} { error "eco: no clock leaf of $clock has room for [$inst getName]" }
  [$inst findITerm CLK] connect $leaf
  dict incr leaf_sinks $leaf
  dict incr leaf_added $leaf
  touch $leaf

  # The flop moves from the area to its leaf buffer, and repair's
  # legalization puts it on the nearest free site. In the area, 79 um of
  # leaf wire took the clock slew to 160 ps at tt, over the 150 ps limit.
  set driver [[net_driver $leaf] getInst]
  lassign [centre $driver] x y
  $inst setLocation [expr {round($x - [[$inst getMaster] getWidth] / 2.0)}] \
    [expr {round($y - [[$inst getMaster] getHeight] / 2.0)}]

  # Into the chain just ahead of the nearest scan flop of the same clock
  set candidates {}
  foreach flop $scan_flops {
    if {[lindex $flop 3] eq $clock} { lappend candidates [lrange $flop 0 2] }
  }
  lassign [nearest $candidates $x $y] next next_distance
  if {$next eq ""} { error "eco: no scan flop of $clock for [$inst getName]" }
  set link [[$next findITerm SCD] getNet]
  [$next findITerm SCD] disconnect
  [$next findITerm SCD] connect [[$inst findITerm Q] getNet]
  [$inst findITerm SCD] connect $link
  [$inst findITerm SCE] connect [[$next findITerm SCE] getNet]
  touch $link
  touch [[$next findITerm SCE] getNet]
  puts [format "eco: %s on leaf %s (%.0f um), in the chain ahead of %s (%.0f um)" [$inst getName] \
    [$leaf getName] $leaf_distance [$next getName] $next_distance]
}

# The chain of each new register, by its scan input port, and its place
# counted from that port
foreach entry $new_registers {
  set inst [lindex $entry 0]
  set net [[$inst findITerm SCD] getNet]
  set position 1
  set port ""
  for {set steps 0} {$steps < 100000 && $port eq ""} {incr steps} {
    if {[llength [$net getBTerms]]} {
      set port [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    if {[[$cell getMaster] isSequential]} {
      incr position
      set net [[$cell findITerm SCD] getNet]
    } elseif {[$cell findITerm A] ne "NULL"} {
      set net [[$cell findITerm A] getNet]
    } else {
      break
    }
  }
  if {$port eq ""} { error "eco: no scan input behind [$inst getName]" }
  puts "eco: [$inst getName] is flop $position of the chain from $port"
}

set inside 0
foreach inst $spliced_cells {
  lassign [centre $inst] x y
  foreach area $reserved {
    if {[area_distance [list $x $y] $area] == 0} {
      incr inside
      break
    }
  }
}
puts "eco: $inside of [llength $spliced_cells] spliced cells inside the freed areas, the new flops beside their leaf buffers"

global_connect

# ----------------------------------------------------------------------------
# Repair and route of the new logic
# ----------------------------------------------------------------------------

# Every cell of the base and every net that the edit left alone is held,
# so that repair sizes and buffers only the new cells and the nets whose
# pins changed
proc hold_base {hold} {
  set free [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::base_cells [$inst getName]]} {
      $inst setDoNotTouch $hold
    } else {
      foreach iterm [$inst getITerms] { dict set free [$iterm getNet] 1 }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    if {!$hold || [dict exists $free $net] || [dict exists $::changed_nets [$net getName]]} {
      $net setDoNotTouch 0
    } else {
      $net setDoNotTouch 1
    }
  }
}

proc repair {estimate setup_margin hold_margin} {
  puts "eco: before repair, $estimate"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  hold_base 1
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
  hold_base 0
  puts "eco: after repair, $estimate"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3

  # Nets of every cell that the edit or repair made, and of cells of the
  # base that changed
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::base_cells $name] || [lindex [dict get $::base_cells $name] 1] ne [[$inst getMaster] getName]} {
      foreach iterm [$inst getITerms] { touch [$iterm getNet] }
    }
  }
  detailed_placement
}

# Cells of the base that moved or changed size, against the limit
proc count_moves {} {
  set moved 0
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::base_cells $name]} continue
    lassign [dict get $::base_cells $name] location master
    if {$master ne [[$inst getMaster] getName]} { incr resized }
    if {$location ne [$inst getLocation]} { incr moved }
  }
  puts "eco: $moved cells of the base moved, $resized resized, limit $::move_limit moved"
  if {$moved > $::move_limit} {
    error "eco: $moved cells of the base moved, over the limit of $::move_limit"
  }
}

# Wires of every net whose pins changed or moved go, the global router
# gives those nets new guides around the rest, and the detailed router
# routes them after fill has gone back in, as in the base
proc route_changes {} {
  set block [ord::get_db_block]
  set rerouted 0
  dict for {name flag} $::changed_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  puts "eco: $rerouted nets to reroute"
  set ::changed_nets [dict create]
  global_route -end_incremental

  filler_placement $::fill_masters
  global_connect
  npc_fill $::env(NPC_PAIRS)
  set_placement_padding -global -right 0
  set_placement_padding -masters $::tie_master -left 0 -right 0
  check_placement -verbose
  detailed_route -output_drc $::eco_dir/route_drc.rpt -droute_end_iter 64 \
    -droute_time_limit 3600 -verbose 1
}

# Setup, hold, slew and load on wires extracted with the kit's slow-corner
# rules
proc extracted_slack {} {
  extract_parasitics -ext_model_file [dict get $::corner_rc_rules slow] -for_timing
  write_spef $::eco_dir/routed_slow.spef
  read_spef $::eco_dir/routed_slow.spef
  foreach delay {max min} {
    with_output_to_variable text [list report_worst_slack -$delay -digits 3]
    regexp {(-?[0-9]+\.[0-9]+)} $text -> slack($delay)
  }
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts "eco: extracted worst slack, setup $slack(max) ns, hold $slack(min) ns, $limits slew and load violations"
  list $slack(max) $slack(min) $limits
}

if {[info exists ::env(ECO_REPAIR_HOOK)]} {
  source $::env(ECO_REPAIR_HOOK)
}

# First round on placement estimates
estimate_parasitics -placement
repair "by placement estimate" 0.20 0.10
count_moves
route_changes

# Further rounds on extracted wires while setup, hold, slew or load misses,
# and the figures of the last round
for {set round 2} {1} {incr round} {
  lassign [extracted_slack] setup hold limits
  if {($setup >= 0.0 && $hold >= 0.0 && $limits == 0) || $round > $repair_rounds} break
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_masters && ![$inst isFixed]} { odb::dbInst_destroy $inst }
  }
  set_placement_padding -global -right $cell_padding
  set_placement_padding -masters $tie_master -left 1 -right 1
  global_route -start_incremental
  repair "round $round, on extracted wires" 0.05 0.05
  count_moves
  route_changes
}

# ----------------------------------------------------------------------------
# Checks and outputs
# ----------------------------------------------------------------------------

set antennas [check_antennas -report_file $eco_dir/routed_antenna.rpt]
set wiring   [check_wiring]
detailed_route -check_only -output_drc $eco_dir/routed_drc.rpt
set markers 0
set report [open $eco_dir/routed_drc.rpt]
while {[gets $report line] >= 0} {
  if {[string match "*violation type*" $line]} { incr markers }
}
close $report
puts "eco: $markers router markers, $antennas antenna violations, $wiring wiring faults"

foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
}

write_db      $eco_dir/routed.odb
write_def     $eco_dir/routed.def
write_verilog $eco_dir/routed.v

puts [format "eco: stage took %d s" [expr {[clock seconds] - $started}]]

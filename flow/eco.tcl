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

# Setup, hold, slew and load on wires extracted with the kit's slow-corner
# rules
proc extracted_slack {label} {
  extract_parasitics -ext_model_file [dict get $::corner_rc_rules slow] -for_timing
  write_spef $::eco_dir/routed_slow.spef
  read_spef $::eco_dir/routed_slow.spef
  foreach delay {max min} {
    with_output_to_variable text [list report_worst_slack -$delay -digits 3]
    regexp {(-?[0-9]+\.[0-9]+)} $text -> slack($delay)
  }
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts "eco: $label, extracted worst slack, setup $slack(max) ns, hold $slack(min) ns, $limits slew and load violations"
  list $slack(max) $slack(min) $limits
}

# Repair aims at the base's own worst setup slack, so that the new logic
# does not set the block's worst path where it can be sized or buffered
lassign [extracted_slack base] base_setup base_hold base_limits
set setup_target [expr {max($base_setup, 0.0)}]

# Cells and nets that the base holds, the spare cells among them, with
# their places and pins. The edit neither uses nor sweeps them, and repair
# gives them back their hold.
proc pin_nets {inst} {
  lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    list [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
}
set held_cells [dict create]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    dict set held_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [pin_nets $inst]]
  }
}
set held_nets [dict create]
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} { dict set held_nets [$net getName] 1 }
}
puts "eco: [dict size $held_cells] cells and [dict size $held_nets] nets held in the base"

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
# Fill out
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
      } elseif {[regexp {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal)\w*_\d+$} $master]} {
        set inverting [regexp {inv\w*_\d+$} $master]
        set out [[$load findITerm [expr {$inverting ? "Y" : "X"}]] getNet]
        if {$out eq "NULL"} continue
        if {[llength [$out getBTerms]]} {
          lappend links [list $iterm $inverted]
        } else {
          lappend pending [list $out [expr {$inverted ^ $inverting}]]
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
  set leaf [[$inst findITerm CLK] getNet]
  if {[dict exists $leaf_sinks $leaf]} { dict incr leaf_sinks $leaf -1 }
  puts "eco: removed $name from leaf [$leaf getName], chain bridged from $previous to $next"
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
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || ![dict exists $base_cells [$inst getName]]
        || [dict exists $held_cells [$inst getName]]} continue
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

# Each new cell starts at the mean of its nets, each net taken at the mean
# of the other cells and ports on it, new ones at their last estimate, over
# 30 rounds. Reset, scan enable and other wide nets would pull every cell
# to their middle, so nets of more than wide_net_pins pins do not count.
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

# A new gate that drives the D pin of a register of the base stands beside
# that register. Its input from the base is the register's own next state,
# which arrives late, while its inputs from rx_eep start at rx_eep's flops.
set anchor_of [dict create]
foreach inst $new_cells {
  set points {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set cell [$load getInst]
      if {![dict exists $new_set $cell] && [[$cell getMaster] isSequential] && [[$load getMTerm] getName] eq "D"} {
        lappend points [centre $cell]
      }
    }
  }
  if {[llength $points]} {
    dict set anchor_of $inst [list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
                                   [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]]
    dict set position $inst [dict get $anchor_of $inst]
  }
}

for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_cells {
    if {[dict exists $anchor_of $inst]} continue
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $wide_net_pins} continue
      set points {}
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst} continue
        lappend points [expr {[dict exists $new_set $cell] ? [dict get $position $cell] : [centre $cell]}]
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
      }
      if {[llength $points] == 0} continue
      set sum_x [expr {$sum_x + [tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
      set sum_y [expr {$sum_y + [tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
      incr count
    }
    if {$count == 0} continue
    dict set position $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
}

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

# New cells take the free sites nearest their starts, while every cell of
# the base stays locked
set_placement_padding -global -right $cell_padding
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement


# ----------------------------------------------------------------------------
# Clock and scan of the new registers
# ----------------------------------------------------------------------------

# Scan flops of the base by the root of their clock. Held cells, the spare
# flops among them, are on no chain.
set root_of_net [dict create]
set scan_flops {}
foreach other [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdf* [[$other getMaster] getName]] || [dict exists $new_set $other]
      || [dict exists $held_cells [$other getName]]} continue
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

# A leaf whose registers were all removed would drive nothing, and its
# buffer would drop out of the frozen clock tree. Each such leaf takes the
# nearest new flop of its root within empty_leaf_reach um first.
set leaf_of [dict create]
foreach leaf $leaves {
  lassign $leaf net driver root
  if {[dict get $leaf_sinks $net] > 0} continue
  set candidates {}
  foreach entry $new_registers {
    lassign $entry inst clock
    if {$clock eq $root && ![dict exists $leaf_of $inst]} { lappend candidates [list $inst {*}[centre $inst]] }
  }
  lassign [nearest $candidates {*}[centre $driver]] inst distance
  if {$inst ne "" && $distance <= $empty_leaf_reach} {
    dict set leaf_of $inst $net
  } else {
    puts "eco: leaf [$net getName] left with no register"
  }
}

set leaf_added [dict create]
foreach entry $new_registers {
  lassign $entry inst clock connections
  lassign [centre $inst] x y

  # Otherwise the nearest leaf of the same root with room for one more
  # register. A leaf takes at most leaf_additions new flops, because flops
  # packed into one area all lay nearest the same few leaves, and nine on
  # one leaf took its slew to 195 ps at tt.
  set candidates {}
  foreach leaf $leaves {
    lassign $leaf net driver root
    if {[dict exists $leaf_of $inst] ? $net eq [dict get $leaf_of $inst] :
        $root eq $clock && [dict get $leaf_sinks $net] < $largest_leaf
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

  # The flop moves to its leaf buffer, and repair's legalization puts it
  # on the nearest free site. 79 um of leaf wire to a flop took the clock
  # slew to 160 ps at tt, over the 150 ps limit.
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
  set rank 1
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
      incr rank
      set net [[$cell findITerm SCD] getNet]
    } elseif {[$cell findITerm A] ne "NULL"} {
      set net [[$cell findITerm A] getNet]
    } else {
      break
    }
  }
  if {$port eq ""} { error "eco: no scan input behind [$inst getName]" }
  puts "eco: [$inst getName] is flop $rank of the chain from $port"
}

# Spliced cells against the base cells that they connect to, and against
# their starts
proc base_mean {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $::wide_net_pins} continue
    foreach other [$net getITerms] {
      if {![dict exists $::new_set [$other getInst]]} { lappend points [centre [$other getInst]] }
    }
  }
  if {[llength $points] == 0} { return "" }
  list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
       [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
}

set register_set [dict create]
foreach entry $new_registers { dict set register_set [lindex $entry 0] 1 }
set to_base {}
set to_start {}
foreach inst $spliced_cells {
  lassign [centre $inst] x y
  if {![dict exists $register_set $inst]} {
    lassign [dict get $position $inst] sx sy
    lappend to_start [expr {(abs($x - $sx) + abs($y - $sy)) / $dbu}]
  }
  set mean [base_mean $inst]
  if {$mean ne ""} {
    lassign $mean mx my
    lappend to_base [expr {(abs($x - $mx) + abs($y - $my)) / $dbu}]
  }
}
proc spread {values} {
  set values [lsort -real $values]
  format "median %.0f um, at most %.0f um" [lindex $values [expr {[llength $values] / 2}]] [lindex $values end]
}
puts "eco: [llength $to_base] of [llength $spliced_cells] spliced cells connect to the base,\
  [spread $to_base] from the mean of those cells"
puts "eco: [llength $to_start] spliced gates legalized [spread $to_start] from their starts,\
  the new flops beside their leaf buffers"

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
      $inst setDoNotTouch [expr {$hold || [dict exists $::held_cells [$inst getName]]}]
    } else {
      foreach iterm [$inst getITerms] { dict set free [$iterm getNet] 1 }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    if {[dict exists $::held_nets [$net getName]]} {
      $net setDoNotTouch 1
    } elseif {!$hold || [dict exists $free $net] || [dict exists $::changed_nets [$net getName]]} {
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

if {[info exists ::env(ECO_REPAIR_HOOK)]} {
  source $::env(ECO_REPAIR_HOOK)
}

# First round on placement estimates
estimate_parasitics -placement
repair "by placement estimate" [expr {$setup_target + $estimate_allowance}] 0.10
count_moves
route_changes

# Further rounds on extracted wires while setup falls short of the target,
# hold misses, or slew and load miss in more places than in the base, and
# the figures of the last round
for {set round 2} {1} {incr round} {
  lassign [extracted_slack ECO] setup hold limits
  if {($setup >= $setup_target - $setup_tolerance && $hold >= 0.0 && $limits <= $base_limits) || $round > $repair_rounds} break
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_masters && ![$inst isFixed]} { odb::dbInst_destroy $inst }
  }
  set_placement_padding -global -right $cell_padding
  set_placement_padding -masters $tie_master -left 1 -right 1
  global_route -start_incremental
  repair "round $round, on extracted wires" $setup_target 0.05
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

# Held cells as the base left them
dict for {name state} $held_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: held cell $name of the base is gone" }
  if {[list [[$inst getMaster] getName] [$inst getLocation] [pin_nets $inst]] ne $state || ![$inst isDoNotTouch]} {
    error "eco: held cell $name of the base changed"
  }
}
puts "eco: [dict size $held_cells] held cells of the base kept as they were"

write_db      $eco_dir/routed.odb
write_def     $eco_dir/routed.def
write_verilog $eco_dir/routed.v

# The DEF holds no dont_touch, so the floorplan check reads it from this
# list, as for the base
set file [open $eco_dir/routed_dont_touch.txt w]
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[$object isDoNotTouch]} { puts $file [$object getName] }
}
close $file

puts [format "eco: stage took %d s" [expr {[clock seconds] - $started}]]

# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

source flow/settings.tcl
# No hard blockage reserves ECO space: the ECO places its cells in free
# sites beside the logic they connect to (specification, section 15.4.5)
set reserved_blockages 0
if {[info exists ::env(CHECK_SETTINGS)]} {
  source $::env(CHECK_SETTINGS)
}
source flow/netlist.tcl

set placed_def [expr {[info exists ::env(PLACED_DEF)] ? $::env(PLACED_DEF) : "$::env(FLOW_DIR)/placed.def"}]
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $placed_def

set block    [ord::get_db_block]
set dbu      [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

proc pass {text} {
  puts "ok   $text"
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match *fill* [$master getName]] || [string match *decap* [$master getName]]} continue
  set used [expr {$used + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {$used / $core_area}]
lassign $utilization_band low high
if {$utilization < $low || $utilization > $high} {
  fail [format "utilization %.1f%% outside %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
} else {
  pass [format "utilization %.1f%% (target %.0f%%)" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}
set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect - $aspect_ratio) > 0.1} {
  fail [format "core aspect %.2f, target %.2f" $aspect $aspect_ratio]
} else {
  pass [format "core aspect %.2f" $aspect]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set placed_slots {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  dict set placed_slots [macro_slot [$inst getName]] $inst
}

set columns {}
set rows {}
foreach {slot column row orientation} $macro_slots {
  if {![dict exists $placed_slots $slot]} {
    fail "macro slot $slot is empty"
    continue
  }
  set inst [dict get $placed_slots $slot]
  set box [$inst getBBox]
  if {[$inst getOrient] ne $orientation} {
    fail "macro $slot ([$inst getName]) orientation [$inst getOrient], planned $orientation"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $slot is [$inst getPlacementStatus], not fixed"
  }
  set top [expr {[$box yMax] / $dbu}]
  set offset [expr {fmod($top - $macro_grid_offset + 1e-6, $macro_grid_pitch)}]
  if {$offset > 0.01 && $offset < $macro_grid_pitch - 0.01} {
    fail [format "macro %s top edge %.3f um is off the %.1f um grid" $slot $top $macro_grid_pitch]
  }
  dict lappend columns $column [$box xMin]
  dict lappend rows $row [$box yMin]
}
foreach {label values} [concat $columns $rows] {
  if {[llength [lsort -unique $values]] > 1} {
    fail "macros of $label are not aligned"
  }
}
if {[dict size $rows] == 3 && !([lindex [dict get $rows A] 0] > [lindex [dict get $rows B] 0] && [lindex [dict get $rows B] 0] > [lindex [dict get $rows C] 0])} {
  fail "macro rows are not A, B, C from north to south"
}
if {[dict exists $placed_slots RX0] && [dict exists $placed_slots RX1]} {
  set gap [expr {([[[dict get $placed_slots RX1] getBBox] xMin] - [[[dict get $placed_slots RX0] getBBox] xMax]) / $dbu}]
  if {$gap < $corridor_width + 2 * $pin_margin - 1.0} {
    fail [format "passing-bus corridor %.1f um, planned %.1f um" $gap [expr {$corridor_width + 2 * $pin_margin}]]
  } else {
    pass [format "passing-bus corridor %.1f um between macro faces" $gap]
  }
}
if {[dict size $placed_slots] != [llength $macro_slots] / 4} {
  fail "[dict size $placed_slots] macros for [expr {[llength $macro_slots] / 4}] slots"
}
pass "macros checked in [dict size $placed_slots] slots"

# Macros within the tap distance of a core edge must touch it, since the
# short rows between would get no taps.
set core_box [$block getCoreArea]
dict for {slot inst} $placed_slots {
  set box [$inst getBBox]
  foreach gap [list [expr {[$box xMin] - [$core_box xMin]}] [expr {[$core_box xMax] - [$box xMax]}] \
                    [expr {[$box yMin] - [$core_box yMin]}] [expr {[$core_box yMax] - [$box yMax]}]] {
    set gap [expr {$gap / $dbu}]
    if {$gap > 0.0 && $gap < $tap_distance} {
      fail [format "macro %s stands %.2f um from a core edge without touching it" $slot $gap]
    }
  }
}

# ----------------------------------------------------------------------------
# Macro control faces
# ----------------------------------------------------------------------------

# The corridor proper lies between the pin-access margins of the west and
# middle columns. A control net whose nearest logic is in there has opened
# into the corridor.
set corridor {}
if {[dict exists $placed_slots RX0] && [dict exists $placed_slots RX1]} {
  set corridor [list \
    [expr {[[[dict get $placed_slots RX0] getBBox] xMax] / $dbu + $pin_margin}] \
    [expr {[[[dict get $placed_slots RX1] getBBox] xMin] / $dbu - $pin_margin}]]
} else {
  fail "corridor not found, RX0 or RX1 missing"
}

proc face_of {box x y} {
  set distances [list \
    [list west  [expr {$x - [$box xMin]}]] [list east  [expr {[$box xMax] - $x}]] \
    [list south [expr {$y - [$box yMin]}]] [list north [expr {[$box yMax] - $y}]]]
  lindex [lsort -real -index 1 $distances] 0 0
}

proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Repeaters on a control net lie on its way to the driver, which may cross
# the corridor within a street: the logic behind them is what counts.
proc logic_behind {inst} {
  for {set step 0} {$step < 20} {incr step} {
    if {![regexp {__(buf|clkbuf|inv|clkinv|dlygate)} [[$inst getMaster] getName]]} break
    set driver ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        foreach source [[$iterm getNet] getITerms] {
          if {[$source isOutputSignal]} { set driver [$source getInst] }
        }
      }
    }
    if {$driver eq ""} break
    set inst $driver
  }
  return $inst
}

set control_pins 0
set opened 0
set misfaced 0
foreach {slot column row orientation} $macro_slots {
  if {![dict exists $placed_slots $slot]} continue
  set inst [dict get $placed_slots $slot]
  set box  [$inst getBBox]
  set kind [expr {[string match RX* $slot] ? "RX" : [string match TX* $slot] ? "TX" : "REPLAY"}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
    if {![regexp {^[a-z]+([01])} [[$iterm getMTerm] getName] -> port]} continue
    # A clock pin's net is the tree, which is built after placement
    if {[string match clk* [[$iterm getMTerm] getName]]} continue
    lassign [box_centre [$iterm getBBox]] x y
    set face [face_of $box $x $y]
    if {$face ni {east west}} continue
    incr control_pins

    set nearest ""
    set best 1e30
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        lassign [box_centre [[$other getInst] getBBox]] ox oy
        set distance [expr {(abs($ox - $x) + abs($oy - $y)) / $dbu}]
        if {$distance < $best} {
          set best $distance
          set logic [logic_behind [$other getInst]]
          lassign [box_centre [$logic getBBox]] ox oy
          set nearest [list [$logic getName] [expr {$ox / $dbu}] [expr {$oy / $dbu}]]
        }
      }
    }
    if {$nearest eq ""} {
      fail "$slot [[$iterm getMTerm] getName] on the $face face is unconnected"
      continue
    }
    lassign $nearest logic lx ly
    puts [format "     %-6s %-9s %-5s -> %s at (%.0f, %.0f), %.0f um" $slot [[$iterm getMTerm] getName] $face $logic $lx $ly $best]

    set planned [dict get [dict get $control_faces $kind] $port]
    if {$face ne $planned} {
      fail "$slot [[$iterm getMTerm] getName] (port $port) on the $face face, planned $planned"
      incr misfaced
    }
    if {[llength $corridor] == 2 && $lx > [lindex $corridor 0] && $lx < [lindex $corridor 1]} {
      fail "$slot [[$iterm getMTerm] getName] on the $face face opens into the corridor at $logic"
      incr opened
    }
  }
}
if {$control_pins == 0} {
  fail "no side-face control pins found on the macros"
} elseif {$opened == 0 && $misfaced == 0} {
  pass "$control_pins side-face control pins face their planned side, none into the corridor"
}

# ----------------------------------------------------------------------------
# Read registers
# ----------------------------------------------------------------------------

# Every dout1 pin drives its capture register with no logic between, within
# about 50 um, since the read data come half a cycle late.
set read_limit 50.0
set read_pins 0
set far 0
set worst 0.0
dict for {slot inst} $placed_slots {
  set slot_far 0
  foreach iterm [$inst getITerms] {
    if {![string match dout1* [[$iterm getMTerm] getName]]} continue
    incr read_pins
    lassign [box_centre [$iterm getBBox]] x y
    set distance ""
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        set load [$other getInst]
        if {$load eq $inst || ![[$load getMaster] isSequential]} continue
        lassign [box_centre [$load getBBox]] lx ly
        set distance [expr {(abs($lx - $x) + abs($ly - $y)) / $dbu}]
      }
    }
    if {$distance eq ""} {
      fail "$slot [[$iterm getMTerm] getName] drives no register directly"
      incr far
      continue
    }
    set worst [expr {max($worst, $distance)}]
    if {$distance > $read_limit} {
      if {$slot_far < 3} {
        fail [format "%s %s: capture register %.0f um from its pin" $slot [[$iterm getMTerm] getName] $distance]
      }
      incr slot_far
      incr far
    }
  }
}
if {$read_pins == 0} {
  fail "no dout1 pins found on the macros"
} elseif {$far == 0} {
  pass [format "%d read registers within %.0f um of their pins (worst %.0f um)" $read_pins $read_limit $worst]
}

# ----------------------------------------------------------------------------
# Port clock gates
# ----------------------------------------------------------------------------

# Each macro clock pin is driven by a clock gate of its own, which stands
# within 50 um of the pin.
set gate_limit 50.0
set gate_pins 0
set gate_faults 0
set worst 0.0
dict for {slot inst} $placed_slots {
  foreach pin {clk0 clk1} {
    incr gate_pins
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    set gate ""
    if {$net ne "NULL"} {
      set driver [net_driver $net]
      if {$driver ne "NULL" && [string match *lclkp* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
      }
    }
    if {$gate eq ""} {
      fail "$slot $pin is not driven by a clock gate"
      incr gate_faults
      continue
    }
    if {[llength [$net getITerms]] != 2} {
      fail "$slot $pin shares its gate [$gate getName] with [expr {[llength [$net getITerms]] - 2}] other pins"
      incr gate_faults
    }
    lassign [box_centre [$iterm getBBox]] x y
    lassign [box_centre [$gate getBBox]] gx gy
    set distance [expr {(abs($gx - $x) + abs($gy - $y)) / $dbu}]
    set worst [expr {max($worst, $distance)}]
    if {$distance > $gate_limit} {
      fail [format "%s %s: clock gate %s %.0f um from its pin" $slot $pin [$gate getName] $distance]
      incr gate_faults
    }
  }
}
if {$gate_pins == 0} {
  fail "no macro clock pins found"
} elseif {$gate_faults == 0} {
  pass [format "%d macro clock pins on gates of their own within %.0f um (worst %.0f um)" $gate_pins $gate_limit $worst]
}

# ----------------------------------------------------------------------------
# Blockages
# ----------------------------------------------------------------------------

set soft 0
set hard 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { incr soft } else { incr hard }
}
if {$soft < 6} { fail "$soft soft blockages at the street mouths, 6 planned" } else { pass "$soft soft blockages" }
if {$hard != $reserved_blockages} {
  fail "$hard hard blockages, $reserved_blockages planned"
} else {
  pass "$hard hard blockages"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set signal_layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} { lappend signal_layers [$layer getName] }
}
set top_index [lsearch $signal_layers met4]
set misplaced 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  foreach {pattern edge} $pin_sides {
    if {[string match $pattern $name]} { set side $edge; break }
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set edge [lindex [lsort -real -index 1 [list \
        [list west  [expr {$x - [$die xMin]}]] [list east  [expr {[$die xMax] - $x}]] \
        [list south [expr {$y - [$die yMin]}]] [list north [expr {[$die yMax] - $y}]]]] 0 0]
      set half [expr {$y > ([$die yMin] + [$die yMax]) / 2 ? "north" : "south"}]
      set wanted [lindex [split $side _] 0]
      if {$side eq "" || $edge ne $wanted || ([llength [split $side _]] == 2 && $half ne [lindex [split $side _] 1])} {
        if {$misplaced < 10} { fail "pin $name on the $edge edge, planned $side" }
        incr misplaced
      }
      if {[lsearch $signal_layers [[$box getTechLayer] getName]] > $top_index} {
        fail "pin $name on [[$box getTechLayer] getName], above met4"
      }
    }
  }
}
if {$misplaced == 0} { pass "every pin on its planned edge" }

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

if {[lsearch $signal_layers $signal_max_layer] > $top_index} {
  fail "signal routing allowed up to $signal_max_layer, limit met4"
} else {
  pass "signals routed on $signal_min_layer to $signal_max_layer"
}
set wired 0
set high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr wired
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [[$decoder getLayer] getName]
    if {[lsearch $signal_layers $layer] > $top_index} {
      if {$high < 10} { fail "net [$net getName] has wire on $layer" }
      incr high
      break
    }
  }
}
if {$wired > 0 && $high == 0} {
  pass "$wired routed signal nets, none above $signal_max_layer"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc is_buffer {inst} {
  set master [$inst getMaster]
  expr {[$inst findITerm A] ne "NULL" && [$inst findITerm X] ne "NULL" && [llength [$master getMTerms]] <= 6}
}

proc is_inverter {inst} {
  set master [$inst getMaster]
  expr {[$inst findITerm A] ne "NULL" && [$inst findITerm Y] ne "NULL" && [llength [$master getMTerms]] <= 6}
}

# The next scan input or the chain's output behind a net, searched through
# buffer trees, since repair may buffer a scan wire, string delay cells on
# it, or split it through a pair of inverters. A link reached through an odd
# number of inverters is not taken.
proc next_in_chain {net chain} {
  set paths [list [list $net 0]]
  for {set depth 0} {$depth < 32 && [llength $paths]} {incr depth} {
    set further {}
    foreach path $paths {
      lassign $path net inverted
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]" && !$inverted} { return END }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD" && !$inverted} { return $inst }
        if {![$iterm isInputSignal]} continue
        if {[is_buffer $inst]} {
          lappend further [list [[$inst findITerm X] getNet] $inverted]
        } elseif {[is_inverter $inst]} {
          lappend further [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
        }
      }
    }
    set paths $further
  }
  return NULL
}

# Flops from scan_in[i] to scan_out[i]
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set flops {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {[llength $flops] < 100000} {
    set next [next_in_chain $net $chain]
    if {$next eq "END"} { return $flops }
    if {$next eq "NULL"} break
    lappend flops $next
    set net [[$next findITerm Q] getNet]
  }
  return [linsert $flops 0 BROKEN]
}

# Spare scan flops are left off the chains and counted with the spares
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr scan_flops
  }
}
set chained 0
set chain_flops [dict create]
dict for {clock chain_ids} $scan_chain_clocks {
  set lengths {}
  foreach chain $chain_ids {
    set flops [trace_chain $chain]
    if {[lindex $flops 0] eq "BROKEN"} {
      fail "scan chain $chain does not reach scan_out\[$chain\]"
      continue
    }
    foreach flop $flops { dict set chain_flops [$flop getName] $chain }
    set clocks [lsort -unique [lmap inst $flops { clock_source [$inst findITerm CLK] }]]
    if {$clocks ne [list $clock]} {
      fail "scan chain $chain is clocked by $clocks, planned $clock"
    }
    if {[llength $flops] && [string match $synchronizer_first_stage [[lindex $flops end] getName]]} {
      fail "scan chain $chain ends on synchronizer stage [[lindex $flops end] getName]"
    }
    lappend lengths [llength $flops]
    incr chained [llength $flops]
  }
  if {[llength $lengths]} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if {$longest > (1.0 + $scan_chain_max_spread) * $shortest} {
      fail "scan chains of $clock range from $shortest to $longest flops"
    } else {
      pass "scan chains of $clock: [llength $lengths], $shortest to $longest flops"
    }
  }
}
set planned [llength [concat {*}[dict values $scan_chain_clocks]]]
if {$planned != $scan_chain_count} {
  fail "$planned chains planned, $scan_chain_count wanted"
}
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops are in chains"
} else {
  pass "all $scan_flops scan flops in $scan_chain_count chains"
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The spares are placed with the clock tree, so a routed design holds them
# all. Whether each is dont_touch is read from the list that the route
# stage writes beside its DEF, since DEF does not carry it.
proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]]} { return 0 }
  foreach pattern $::physical_cells {
    if {[string match $pattern [$master getName]]} { return 0 }
  }
  return 1
}

# A leaf of a clock: a net driven by a buffer of that clock's tree, through
# buffers and inverters alone, with register clock pins as its only loads
# A cell whose outputs are all open is a load alone, such as the inverter
# that antenna repair hangs on a long net for its gate area
proc load_only {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
  }
  return 1
}

proc is_leaf_of {net clock} {
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} { return 0 }
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || [load_only [$iterm getInst]]} continue
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match *lclkp* [$master getName]]
        || [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      return 0
    }
  }
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [expr {[$bterm getName] eq $clock}] }
    set driver [net_driver $net]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {![is_buffer $inst] && ![is_inverter $inst]} { return 0 }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}

if {$wired == 0} {
  pass "spare cells not checked before routing"
} else {
  set planned [dict create]
  foreach {function master count} $spare_group_cells {
    dict set planned $function [list $master $count]
  }
  set group_size [tcl::mathop::+ {*}[lmap {function master count} $spare_group_cells { set count }]]

  set dont_touch_file "[file rootname $placed_def]_dont_touch.txt"
  set dont_touch [dict create]
  if {![file exists $dont_touch_file]} {
    fail "spare cells: $dont_touch_file is missing"
  } else {
    set file [open $dont_touch_file]
    foreach name [split [read $file] \n] {
      if {$name ne ""} { dict set dont_touch $name 1 }
    }
    close $file
  }

  # Cells of each group by function
  set groups [dict create]
  set spares {}
  set spare_faults 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    lappend spares $inst
    if {![regexp {^spare_(\d+)_([a-z]+)(\d+)$} $name -> group function index] || ![dict exists $planned $function]} {
      fail "spare cell $name is not named by the plan"
      incr spare_faults
      continue
    }
    dict lappend groups $group $function
    lassign [dict get $planned $function] master count
    if {[[$inst getMaster] getName] ne $master} {
      fail "spare cell $name is a [[$inst getMaster] getName], planned $master"
      incr spare_faults
    }
    if {![dict exists $dont_touch $name]} {
      fail "spare cell $name is not dont_touch"
      incr spare_faults
    }
    if {[dict exists $chain_flops $name]} {
      fail "spare cell $name is on scan chain [dict get $chain_flops $name]"
      incr spare_faults
    }

    # Inputs on the group's tie cell but the flip-flop's clock, outputs open
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set pin [$mterm getName]
      set net [$iterm getNet]
      if {$function eq "flop" && $pin eq "CLK"} {
        if {$net eq "NULL" || ![is_leaf_of $net $spare_clock]} {
          fail "spare cell $name clock is not on a leaf of $spare_clock"
          incr spare_faults
        }
      } elseif {[$iterm isInputSignal]} {
        set driver [expr {$net eq "NULL" ? "NULL" : [net_driver $net]}]
        if {$driver eq "NULL" || [[$driver getInst] getName] ne "spare_${group}_tie1" || [[$driver getMTerm] getName] ne "LO"} {
          fail "spare cell $name input $pin is not on its group's tie cell"
          incr spare_faults
        }
      } elseif {$function ne "tie" || $pin ne "LO"} {
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          fail "spare cell $name output $pin drives [$net getName]"
          incr spare_faults
        }
      } elseif {$net ne "NULL" && ![dict exists $dont_touch [$net getName]]} {
        fail "spare tie net [$net getName] is not dont_touch"
        incr spare_faults
      }
    }
  }

  set complete 0
  dict for {group functions} $groups {
    set counts [dict create]
    foreach function $functions { dict incr counts $function }
    set whole 1
    dict for {function plan} $planned {
      set found [expr {[dict exists $counts $function] ? [dict get $counts $function] : 0}]
      if {$found != [lindex $plan 1]} {
        fail "spare group $group holds $found $function cells, planned [lindex $plan 1]"
        set whole 0
        incr spare_faults
      }
    }
    incr complete $whole
  }
  if {[dict size $groups] != $spare_groups || [llength $spares] != $spare_groups * $group_size} {
    fail "[llength $spares] spare cells in [dict size $groups] groups, planned $spare_groups groups of $group_size"
    incr spare_faults
  }

  if {$spare_faults == 0} {
    pass "[llength $spares] spare cells in $complete groups, dont_touch, tied low, flip-flops on $spare_clock leaves, outputs open, on no chain"
  }

  # Reach of a spare NAND2 and a spare flip-flop from every logic cell
  foreach {function label} {nand NAND2 flop flip-flop} {
    set sites {}
    foreach inst $spares {
      if {[string match spare_*_${function}* [$inst getName]]} {
        lappend sites [box_centre [$inst getBBox]]
      }
    }
    if {[llength $sites] == 0} {
      fail "no spare $label to reach"
      continue
    }
    set worst 0.0
    set worst_cell ""
    set far 0
    foreach inst [$block getInsts] {
      if {![is_logic $inst]} continue
      lassign [box_centre [$inst getBBox]] x y
      set nearest 1e30
      foreach site $sites {
        lassign $site sx sy
        set nearest [expr {min($nearest, abs($sx - $x) + abs($sy - $y))}]
      }
      set nearest [expr {$nearest / $dbu}]
      if {$nearest > $worst} {
        set worst $nearest
        set worst_cell [$inst getName]
      }
      if {$nearest > $spare_reach} { incr far }
    }
    if {$far} {
      fail [format "%d logic cells beyond %.0f um of a spare %s, worst %.0f um at %s" $far $spare_reach $label $worst $worst_cell]
    } else {
      pass [format "every logic cell within %.0f um of a spare %s (worst %.0f um)" $spare_reach $label $worst]
    }
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: passed"

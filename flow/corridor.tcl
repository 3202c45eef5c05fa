# ============================================================================
# corridor.tcl : the passing-bus corridor kept to the bus's cells
# ============================================================================

# The corridor's soft blockage keeps the global placer out, but legalization
# and repair still leave logic and buffers of other nets in it. Each such
# cell is moved just past the nearer corridor edge, and the next detailed
# placement sets it on a legal site there. The bus's own cells are its
# registers and every buffer or inverter reached from its ports and its
# registers' data pins through buffers and inverters alone. Clock tree
# cells are left to the tree.

proc corridor_edges {} {
  set block [ord::get_db_block]
  set west_max ""
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} { lappend macros [$inst getBBox] }
  }
  set west_min [tcl::mathfunc::min {*}[lmap box $macros {$box xMin}]]
  set west_max [tcl::mathfunc::max {*}[lmap box $macros {expr {[$box xMin] == $west_min ? [$box xMax] : -1}}]]
  set middle_min [tcl::mathfunc::min {*}[lmap box $macros {expr {[$box xMin] > $west_max ? [$box xMin] : 1e12}}]]
  set margin [expr {round($::pin_margin * [$block getDbUnitsPerMicron])}]
  list [expr {$west_max + $margin}] [expr {$middle_min - $margin}]
}

proc is_repeater {inst} {
  regexp {__(buf|clkbuf|inv|clkinv|dlygate|clkdlybuf)} [[$inst getMaster] getName]
}

# Clock tree cells stay where the tree builder put them
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc bus_cells {} {
  set block [ord::get_db_block]
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[string match pass_* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {![string match u_pass_bus_pipe* [$inst getName]]} continue
    dict set cells $inst 1
    foreach pin {D Q} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $cells $inst] || ![is_repeater $inst]} continue
      dict set cells $inst 1
      foreach other [$inst getITerms] {
        if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return $cells
}

proc clear_corridor {stage} {
  set block [ord::get_db_block]
  lassign [corridor_edges] x0 x1
  set middle [expr {($x0 + $x1) / 2}]
  set bus [bus_cells]
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst isFixed] || [dict exists $bus $inst]} continue
    if {[drives_clock $inst]} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1} continue
    lassign [$inst getLocation] x y
    if {($x + [$master getWidth] / 2) < $middle} {
      set x [expr {$x0 - [$master getWidth]}]
    } else {
      set x $x1
    }
    $inst setLocation $x $y
    incr moved
  }
  puts "corridor: $moved cells moved out at $stage, [dict size $bus] cells of the bus kept"
}

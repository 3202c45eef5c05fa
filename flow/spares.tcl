# ============================================================================
# spares.tcl : spare cell groups for changes in metal
# ============================================================================

source flow/corridor.tcl

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
lassign [corridor_edges] corridor_west corridor_east

proc in_corridor {x} {
  expr {$x > $::corridor_west && $x < $::corridor_east}
}

proc is_logic {inst} {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "CORE"} { return 0 }
  foreach pattern $::physical_cells {
    if {[string match $pattern $name]} { return 0 }
  }
  return 1
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Logic cells by area of a grid over the core
proc logic_by_area {columns rows} {
  set core $::core
  set width  [expr {[$core dx] / double($columns)}]
  set height [expr {[$core dy] / double($rows)}]
  set grid [dict create]
  foreach cell $::logic {
    lassign $cell inst x y
    set column [expr {min($columns - 1, int(($x - [$core xMin]) / $width))}]
    set row    [expr {min($rows - 1, int(($y - [$core yMin]) / $height))}]
    dict lappend grid [list $column $row] $cell
  }
  return $grid
}

set logic {}
foreach inst [$block getInsts] {
  if {[is_logic $inst]} { lappend logic [list $inst {*}[centre $inst]] }
}

# ----------------------------------------------------------------------------
# One group in each region
# ----------------------------------------------------------------------------

# Groups stand on logic cells outside the corridor, which keeps them off
# the macros and clear of the bus.
proc nearest_cell {cells x y} {
  set best ""
  set best_distance 1e30
  foreach cell $cells {
    lassign $cell inst cx cy
    if {[in_corridor $cx]} continue
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best [list $cx $cy]
      set best_distance $distance
    }
  }
  return $best
}

lassign $spare_regions region_columns region_rows
set region_width  [expr {[$core dx] / double($region_columns)}]
set region_height [expr {[$core dy] / double($region_rows)}]
set region_sites {}
dict for {region cells} [logic_by_area $region_columns $region_rows] {
  lassign $region column row
  set site [nearest_cell $cells [expr {[$core xMin] + ($column + 0.5) * $region_width}] \
                                [expr {[$core yMin] + ($row + 0.5) * $region_height}]]
  if {$site ne ""} { lappend region_sites $site }
}
set left [expr {$spare_groups - [llength $region_sites]}]
if {$left < 0} {
  error "spares: [llength $region_sites] regions hold logic, more than $spare_groups groups"
}

# ----------------------------------------------------------------------------
# The rest by logic density
# ----------------------------------------------------------------------------

set tiles [logic_by_area {*}$spare_tiles]
set shares [dict create]
set remainders {}
set whole 0
dict for {tile cells} $tiles {
  set exact [expr {$left * [llength $cells] / double([llength $logic])}]
  dict set shares $tile [expr {int($exact)}]
  incr whole [expr {int($exact)}]
  lappend remainders [list $tile [expr {$exact - int($exact)}]]
}
foreach entry [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$left - $whole - 1}]] {
  dict incr shares [lindex $entry 0]
}

# The logic cell nearest to the centroid of some cells
proc site_among {cells} {
  set mean_x [expr {[tcl::mathop::+ {*}[lmap cell $cells { lindex $cell 1 }]] / double([llength $cells])}]
  set mean_y [expr {[tcl::mathop::+ {*}[lmap cell $cells { lindex $cell 2 }]] / double([llength $cells])}]
  nearest_cell $cells $mean_x $mean_y
}

# A tile with several groups is cut into as many slices of equal cell count
# along its longer spread, and each group stands at its slice's centroid.
proc tile_sites {cells count} {
  set xs [lmap cell $cells { lindex $cell 1 }]
  set ys [lmap cell $cells { lindex $cell 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set cells [lsort -integer -index $axis $cells]
  set sites {}
  for {set slice 0} {$slice < $count} {incr slice} {
    set part [lrange $cells [expr {$slice * [llength $cells] / $count}] [expr {($slice + 1) * [llength $cells] / $count - 1}]]
    set site [site_among $part]
    if {$site eq ""} { set site [site_among $cells] }
    if {$site ne ""} { lappend sites $site }
  }
  return $sites
}

# ----------------------------------------------------------------------------
# Flip-flop sites
# ----------------------------------------------------------------------------

# The clock port behind a net through buffers and inverters alone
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

# Leaves of the spares' clock outside the corridor: nets driven by a tree
# buffer with register clock pins as their only loads
set spare_leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set leaf 1
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {![$master isSequential] || [$master isBlock] || [string match *lclkp* [$master getName]]
              || [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      set leaf 0
    }
  }
  if {$driver eq "" || !$leaf || ![string match *clkbuf* [[$driver getMaster] getName]]} continue
  if {[ungated_source $net] ne $spare_clock} continue
  lassign [centre $driver] x y
  if {![in_corridor $x]} { lappend spare_leaves [list $net $driver $x $y] }
}
if {[llength $spare_leaves] == 0} {
  error "spares: no leaf of $spare_clock for the spare flip-flops"
}

# A group's flip-flop stands beside the leaf buffer nearest to the group,
# within 100 um, and its clock pin joins that leaf. A flip-flop with no
# leaf buffer that near stays in its group, on a leaf of its own driven by a
# clock buffer of $spare_clock_copy beside the nearest leaf buffer and fed
# from the same net. Hung
# on the nearest leaf itself, 22 clock wires of up to 420 um took the
# leaves' registers to 256 ps of slew at tt.
set flop_reach [expr {100.0 * $dbu}]

proc nearest_leaf {x y} {
  set nearest ""
  set nearest_distance 1e30
  foreach entry $::spare_leaves {
    lassign $entry net buffer bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $entry
      set nearest_distance $distance
    }
  }
  list $nearest $nearest_distance
}

# The flip-flop's place, and the leaf buffer it stands beside or nothing
proc flop_place {x y} {
  lassign [nearest_leaf $x $y] entry distance
  if {$distance > $::flop_reach} { return [list $x $y ""] }
  set buffer [lindex $entry 1]
  lassign [$buffer getLocation] bx by
  list [expr {$bx + [[$buffer getMaster] getWidth]}] $by $buffer
}

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------

# A tile with cells beyond reach of a group's NAND2 or flip-flop takes one
# more group, at the centre of those cells, from the density share of the
# tile with the fewest logic cells a group that can give one and leave
# fewer cells beyond reach. The groups of the regions stay. Cells are taken
# in 20 um bins, each by its four outermost cells, and the reach is checked
# 20 um short of the limit, for a cell's place in its row and legalization.
set bin_size [expr {20.0 * $dbu}]
set reach    [expr {($spare_reach - 20.0) * $dbu}]
set bins [dict create]
dict for {tile cells} $tiles {
  foreach cell $cells {
    lassign $cell inst x y
    dict lappend bins [list $tile [expr {int($x / $bin_size)}] [expr {int($y / $bin_size)}]] $cell
  }
}
set bin_edges [dict create]
dict for {key cells} $bins {
  set edges {-1e30 -1e30 -1e30 -1e30}
  foreach cell $cells {
    lassign $cell inst x y
    set edges [lmap edge $edges value [list [expr {$x + $y}] [expr {$x - $y}] [expr {$y - $x}] [expr {-$x - $y}]] {
      expr {max($edge, $value)}
    }]
  }
  dict set bin_edges $key $edges
}

# A group's flip-flop beside its leaf buffer, or in the group where the
# reach below keeps it there
set own_flops [dict create]
proc site_flop {site} {
  if {[dict exists $::own_flops $site]} { return [list {*}$site ""] }
  flop_place {*}$site
}

proc all_sites {} {
  set sites $::region_sites
  dict for {tile count} $::shares {
    if {$count} { lappend sites {*}[tile_sites [dict get $::tiles $tile] $count] }
  }
  dict for {tile extra} $::extra_sites { lappend sites {*}$extra }
  return $sites
}

# Cells beyond reach, by tile: a bin is beyond reach when its farthest cell
# from every group, or from every flip-flop, is
proc beyond_reach {sites} {
  set flops [lmap site $sites { lrange [site_flop $site] 0 1 }]
  set far [dict create]
  dict for {key edges} $::bin_edges {
    lassign $edges sum difference rise fall
    foreach points [list $sites $flops] {
      set nearest 1e30
      foreach point $points {
        lassign $point px py
        set farthest [expr {max($sum - $px - $py, $difference - $px + $py, $rise + $px - $py, $fall + $px + $py)}]
        set nearest [expr {min($nearest, $farthest)}]
      }
      if {$nearest > $::reach} {
        dict lappend far [lindex $key 0] {*}[dict get $::bins $key]
        break
      }
    }
  }
  return $far
}

proc far_count {far} {
  tcl::mathop::+ 0 {*}[lmap {tile cells} $far { llength $cells }]
}

set extra_sites [dict create]
set moved 0
set far [beyond_reach [all_sites]]
puts "spares: [llength $region_sites] groups in regions, $left by logic cells, [far_count $far] logic cells beyond reach"
for {set round 0} {$round < $spare_groups && [dict size $far]} {incr round} {
  set found 0
  set receivers [lmap {tile cells} $far { list $tile [llength $cells] }]
  foreach entry [lrange [lsort -integer -decreasing -index 1 $receivers] 0 4] {
    set receiver [lindex $entry 0]
    set site [site_among [dict get $far $receiver]]
    if {$site eq ""} continue
    set donors {}
    dict for {tile count} $shares {
      if {$count && $tile ne $receiver} {
        lappend donors [list $tile [expr {[llength [dict get $tiles $tile]] / double($count)}]]
      }
    }
    foreach entry [lsort -real -index 1 $donors] {
      set kept_shares $shares
      set kept_extra $extra_sites
      dict incr shares [lindex $entry 0] -1
      dict lappend extra_sites $receiver $site
      set trial [beyond_reach [all_sites]]
      if {[far_count $trial] < [far_count $far]} {
        set far $trial
        set found 1
        break
      }
      set shares $kept_shares
      set extra_sites $kept_extra
    }
    if {$found} break
  }
  if {!$found} break
  incr moved
}
set sites [all_sites]
puts "spares: $moved groups moved for reach, [far_count $far] logic cells still beyond it"

# A flip-flop moved to its leaf buffer, up to 100 um from its group, can
# leave logic beyond the reach of every spare flip-flop where the group
# itself would not. Such a group keeps its flip-flop, on a leaf copy, when
# that leaves fewer cells beyond reach.
set kept 0
while {[dict size $far]} {
  set found 0
  foreach site $sites {
    if {[dict exists $own_flops $site]} continue
    dict set own_flops $site 1
    set trial [beyond_reach $sites]
    if {[far_count $trial] < [far_count $far]} {
      set far $trial
      set found 1
      incr kept
      break
    }
    dict unset own_flops $site
  }
  if {!$found} break
}
puts "spares: $kept flip-flops kept in their groups for reach, [far_count $far] logic cells still beyond it"
if {[llength $sites] != $spare_groups} {
  error "spares: [llength $sites] group sites for $spare_groups groups"
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# Every input but the flip-flop's clock is tied low by the group's own tie
# cell, so that the flip-flop is held in reset, and every output is left
# open. Instances and tie nets are dont_touch, so that repair neither sizes
# nor buffers them.
set db [ord::get_db]
set group 0
set copies 0
set longest_clock 0.0
foreach site $sites {
  incr group
  lassign $site x y
  set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] spare_${group}_tie1]
  set low [odb::dbNet_create $block spare_${group}_low]
  [$tie findITerm LO] connect $low

  foreach {function master count} $spare_group_cells {
    if {$function eq "tie"} continue
    for {set index 1} {$index <= $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $master] spare_${group}_${function}${index}]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $low }
      }
      if {$function eq "flop"} {
        lassign [site_flop $site] flop_x flop_y buffer
        if {$buffer ne ""} {
          set leaf [[$buffer findITerm X] getNet]
        } else {
          lassign [nearest_leaf $flop_x $flop_y] entry distance
          set buffer [lindex $entry 1]
          set copy [odb::dbInst_create $block [$db findMaster $spare_clock_copy] clkbuf_spare_$group]
          set leaf [odb::dbNet_create $block clknet_spare_$group]
          $leaf setSigType CLOCK
          [$copy findITerm A] connect [[$buffer findITerm A] getNet]
          [$copy findITerm X] connect $leaf
          $copy setLocation {*}[$buffer getLocation]
          $copy setPlacementStatus PLACED
          incr copies
          set longest_clock [expr {max($longest_clock, $distance / double($dbu))}]
        }
        [$inst findITerm CLK] disconnect
        [$inst findITerm CLK] connect $leaf
        $inst setLocation $flop_x $flop_y
      } else {
        $inst setLocation $x $y
        set x [expr {$x + [[$inst getMaster] getWidth]}]
      }
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
    }
  }
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1
  $low setDoNotTouch 1
}

set group_cells [tcl::mathop::+ {*}[lmap {function master count} $spare_group_cells { set count }]]
puts [format "spares: %d groups of %d cells, %d logic cells, %d flip-flops on leaf buffer copies up to %.0f um away" \
  $group $group_cells [llength $logic] $copies $longest_clock]

global_connect
detailed_placement

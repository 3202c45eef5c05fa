# ============================================================================
# npc_fill.tcl : decap beside an npc-spacing fault turned to fill
# ============================================================================

# The kit's and2_0 has an npc notch at one edge that a decap cell's npc,
# abutted there, narrows below the deck's spacing. Such a decap cell is
# replaced by fill cells of the same width, which have no npc. The bad
# abutments come from flow/npc_pairs.py.
proc npc_fill {pairs_file} {
  source $pairs_file
  set block [ord::get_db_block]
  set bad [dict create]
  foreach pair $npc_pairs {
    dict set bad [join $pair ,] 1
  }

  # Cells by their left and right edges in each row
  set left_edges  [dict create]
  set right_edges [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict set left_edges  "[$box yMin],[$box xMin]" $inst
    dict set right_edges "[$box yMin],[$box xMax]" $inst
  }

  # A decap turned to fill earlier in the pass is gone, and its fill has no
  # npc to break
  set gone [dict create]
  set swapped 0
  set fill_1 [[ord::get_db] findMaster sky130_fd_sc_hd__fill_1]
  set fill_2 [[ord::get_db] findMaster sky130_fd_sc_hd__fill_2]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![string match sky130_fd_sc_hd__decap_* $name]} continue
    set box [$inst getBBox]
    set mirrored [expr {[$inst getOrient] in {MY R180}}]
    set hit 0
    foreach {side key edges} [list left "[$box yMin],[$box xMax]" $left_edges \
                                   right "[$box yMin],[$box xMin]" $right_edges] {
      if {![dict exists $edges $key]} continue
      set other [dict get $edges $key]
      if {[dict exists $gone $other]} continue
      set other_mirrored [expr {[$other getOrient] in {MY R180}}]
      if {[dict exists $bad "$name,$mirrored,$side,[[$other getMaster] getName],$other_mirrored"]} {
        set hit 1
      }
    }
    if {!$hit} continue

    # Fill of two sites, and one of one site for an odd width
    set sites [expr {[$master getWidth] / [$fill_1 getWidth]}]
    set x [$box xMin]
    set y [$box yMin]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set base_name [$inst getName]
    dict set gone $inst 1
    odb::dbInst_destroy $inst
    for {set index 0} {$sites > 0} {incr index} {
      set fill [expr {$sites >= 2 ? $fill_2 : $fill_1}]
      set cell [odb::dbInst_create $block $fill "${base_name}_npc$index"]
      $cell setOrient $orient
      $cell setLocation $x $y
      $cell setPlacementStatus $status
      incr x [$fill getWidth]
      incr sites [expr {-[$fill getWidth] / [$fill_1 getWidth]}]
    }
    incr swapped
  }
  global_connect
  puts "npc_fill: $swapped decap cells turned to fill"
  return $swapped
}

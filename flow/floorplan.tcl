# ============================================================================
# floorplan.tcl : outline, macros, pins, taps and blockages
# ============================================================================

source flow/read_design.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_TOP)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Core = (macros + growth x synthesized cells + taps) / target. Taps take a
# fixed share of the rows outside the macros, which is solved for here.
set macro_area 0.0
set cell_area  0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set tap         [[ord::get_db] findMaster $tap_master]
set tap_share   [expr {[$tap getWidth] / double($dbu) / (2.0 * $tap_distance)}]
set core_area   [expr {($macro_area * (1.0 - $tap_share) + $cell_growth * $cell_area) / ($target_utilization - $tap_share)}]
set tap_area    [expr {$tap_share * ($core_area - $macro_area)}]

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} break
}
set site_width  [expr {[$site getWidth] / double($dbu)}]
set row_height  [expr {[$site getHeight] / double($dbu)}]
set formula_width  [expr {round(sqrt($core_area * $aspect_ratio) / $site_width) * $site_width}]
set formula_height [expr {round($core_area / $formula_width / $row_height) * $row_height}]
puts [format "outline: the formula gives a core of %.2f x %.2f um" $formula_width $formula_height]

lassign $frozen_core_size core_width core_height
if {abs(round($core_width / $site_width) * $site_width - $core_width) > 1e-6
    || abs(round($core_height / $row_height) * $row_height - $core_height) > 1e-6} {
  error "outline: the frozen core $core_width x $core_height is off the site grid"
}
set utilization [expr {($macro_area + $cell_growth * $cell_area + $tap_share * ($core_width * $core_height - $macro_area))
                       / ($core_width * $core_height)}]
puts [format "outline: frozen core %.2f x %.2f um, %.1f%% by the formula" $core_width $core_height [expr {100 * $utilization}]]
set margin_x    [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y    [expr {ceil($core_margin / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

puts [format "outline: macros %.0f um2, cells %.0f um2, taps %.0f um2, core %.1f x %.1f um" \
  $macro_area $cell_area $tap_area $core_width $core_height]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

source $platform_dir/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

source flow/netlist.tcl

set slot_instance {}
foreach inst $macros {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne $sram_master} {
    error "floorplan: unexpected macro $name"
  }
  set kind [macro_slot $name]
  if {$kind eq ""} {
    error "floorplan: macro $name fits no slot"
  }
  if {[dict exists $slot_instance $kind]} {
    error "floorplan: macros [[dict get $slot_instance $kind] getName] and $name both claim slot $kind"
  }
  dict set slot_instance $kind $inst
}

set sram        [[ord::get_db] findMaster $sram_master]
set macro_width [expr {[$sram getWidth] / double($dbu)}]
set macro_height [expr {[$sram getHeight] / double($dbu)}]
set street      [expr {($core_height - 3 * $macro_height) / 4.0}]

set column_x [dict create west [expr {$margin_x + $west_strip}]]
dict set column_x middle [expr {[dict get $column_x west] + $macro_width + 2 * $pin_margin + $corridor_width}]
dict set column_x east   [expr {[dict get $column_x middle] + $macro_width + $channel_width}]
dict for {column x} $column_x {
  dict set column_x $column [expr {$margin_x + round(($x - $margin_x) / $site_width) * $site_width}]
}

# Top edges sit 0.8 um above a multiple of 6.9 um. SRAM columns at this
# offset routed on sky130hd, while offsets of 2.5 and 3.6 um overflowed.
set row_y {}
foreach {row bottom} [list \
    C [expr {$margin_y + $street}] \
    B [expr {$margin_y + 2 * $street + $macro_height}] \
    A [expr {$margin_y + 3 * $street + 2 * $macro_height}]] {
  set top [expr {round(($bottom + $macro_height - $macro_grid_offset) / $macro_grid_pitch) * $macro_grid_pitch + $macro_grid_offset}]
  dict set row_y $row [expr {$top - $macro_height}]
}

puts [format "macros: streets %.1f um, east region %.1f um" \
  $street [expr {$margin_x + $core_width - [dict get $column_x east] - $macro_width}]]

foreach {slot column row orientation} $macro_slots {
  if {![dict exists $slot_instance $slot]} {
    error "floorplan: no macro for slot $slot"
  }
  set inst [dict get $slot_instance $slot]
  place_macro -macro_name [$inst getName] -exact \
    -location [list [dict get $column_x $column] [dict get $row_y $row]] \
    -orientation $orientation
  $inst setPlacementStatus FIRM
}
if {[dict size $slot_instance] != [llength $macros] || [llength $macros] != [llength $macro_slots] / 4} {
  error "floorplan: [llength $macros] macros for [expr {[llength $macro_slots] / 4}] slots"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Passing bus: one pin a micron across the corridor, alternating between
# met2 and met4, inputs on the south edge and outputs on the north edge.
set corridor_x [expr {[dict get $column_x west] + $macro_width + $pin_margin}]
foreach {prefix y} [list pass_in 0.0 pass_out $die_height] {
  set names {}
  foreach bus {data be} width {128 16} {
    for {set bit 0} {$bit < $width} {incr bit} { lappend names "${prefix}_$bus\[$bit\]" }
  }
  lappend names "${prefix}_valid"
  set first [expr {$corridor_x + ($corridor_width - ([llength $names] - 1) * $pass_pin_pitch) / 2.0}]
  set index 0
  foreach name $names {
    set x [expr {$first + $index * $pass_pin_pitch}]
    place_pin -pin_name $name -layer [lindex $pass_layers [expr {$index % 2}]] \
      -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

set half [expr {$die_height / 2.0}]
set_io_pin_constraint -region right:[expr {$half + 20}]-[expr {$die_height - 20}] -pin_names [get_ports {lane_in_*}]
set_io_pin_constraint -region right:20-[expr {$half - 20}]                        -pin_names [get_ports {lane_out_*}]
set_io_pin_constraint -region right:[expr {$half - 20}]-[expr {$half + 20}]       -pin_names [get_ports {core_clk core_rst_n}]
set_io_pin_constraint -region left:*  -pin_names [get_ports {model_* ring_* scan_*}]

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance 20 -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Taps and endcaps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $endcap_master

# ----------------------------------------------------------------------------
# Placement blockages
# ----------------------------------------------------------------------------

proc um {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }

# Passing-bus stages sit in the corridor at one third and two thirds of the
# height, so that the three wire segments are about equal.
set stage_height 60.0
set stage_y {}
foreach stage {1 2} {
  lappend stage_y [expr {$margin_y + $core_height * $stage / 3.0 - $stage_height / 2.0}]
}

# The corridor, apart from the two stage bands, and the channel between the
# middle and east columns in every macro row. Soft, so that the placer
# keeps logic out while repair may still put buffers there.
set y0 $margin_y
foreach y [concat $stage_y [expr {$margin_y + $core_height}]] {
  [odb::dbBlockage_create $block [um $corridor_x] [um $y0] [um [expr {$corridor_x + $corridor_width}]] [um $y]] setSoft
  set y0 [expr {$y + $stage_height}]
}
foreach row {A B C} {
  set y0 [dict get $row_y $row]
  set x0 [expr {[dict get $column_x middle] + $macro_width}]
  [odb::dbBlockage_create $block [um $x0] [um $y0] [um [dict get $column_x east]] [um [expr {$y0 + $macro_height}]]] setSoft
}

# Soft strips along the north and south face of every macro, where the
# met4 data and address pins leave upward or downward and turn into the
# street. Cells placed against a face take the tracks those turns need,
# while repair may still put buffers there.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  set strip [um $face_strip_height]
  [odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $strip}]] setSoft
  [odb::dbBlockage_create $block [$box xMin] [expr {[$box yMin] - $strip}] [$box xMax] [$box yMin]] setSoft
}

# ----------------------------------------------------------------------------
# Passing-bus stages
# ----------------------------------------------------------------------------

# Each stage is fenced into its band. A register whose data comes straight
# from a pass_in port is in the first stage.
foreach stage {1 2} y $stage_y {
  set region [odb::dbRegion_create $block pass_stage$stage]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [um $corridor_x] [um $y] [um [expr {$corridor_x + $corridor_width}]] [um [expr {$y + $stage_height}]]
  set stage_group($stage) [odb::dbGroup_create $region pass_stage$stage]
}
foreach inst [$block getInsts] {
  if {![string match u_pass_bus_pipe* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  set stage 2
  set data [[$inst findITerm D] getNet]
  if {$data ne "NULL" && [llength [$data getBTerms]] > 0} {
    set stage 1
  }
  $stage_group($stage) addInst $inst
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

source flow/scan_swap.tcl

write_db  $::env(FLOW_DIR)/floorplan.odb
write_def $::env(FLOW_DIR)/floorplan.def

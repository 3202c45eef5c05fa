# ============================================================================
# route.tcl : global route, antennas, detailed route, fill
# ============================================================================

set stage [expr {[info exists ::env(ROUTE_STAGE)] ? $::env(ROUTE_STAGE) : "global"}]
set stage_in [dict get {global cts detailed groute} $stage]
set ::clock_tree_built 1
source flow/read_corners.tcl

set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -right $cell_padding
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock met3-$signal_max_layer

set block [ord::get_db_block]
set flow_dir $::env(FLOW_DIR)

# ----------------------------------------------------------------------------
# SRAM antenna areas
# ----------------------------------------------------------------------------

# The database holds the SRAM master from the kit LEF, which gives no gate
# area on its inputs, so antenna checks would pass any wire into them. The
# areas of the run-time LEF copy go onto the master here.
set sram [[ord::get_db] findMaster $sram_master]
set pin ""
set gate_areas 0
set lef [open $::env(SRAM_ANTENNA_LEF)]
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
  } elseif {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.]+)} $line -> area] && $pin ne ""} {
    set mterm [$sram findMTerm $pin]
    if {![$mterm hasDefaultAntennaModel]} {
      [$mterm createDefaultAntennaModel] addGateAreaEntry $area
    }
    incr gate_areas
  }
}
close $lef
if {$gate_areas == 0} {
  error "route: no ANTENNAGATEAREA in $::env(SRAM_ANTENNA_LEF)"
}
puts "route: antenna gate area on $gate_areas SRAM input pins"

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------

# The router's report lists each gcell edge over its adjusted capacity, with
# its direction and the tracks missing. The sums by direction and the worst
# gcells go to the log, and the run stops on any overflow after the database
# is written for inspection. ALLOW_OVERFLOW=1 carries a run on, for a trial
# of the detailed router.
# The router keeps its congestion markers in the database and writes them
# again to the report of a later route that stores none, so a clean route
# read back an earlier overflow (run record r10). Both go before each route.
proc clear_congestion {report} {
  file delete -force $report
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
}

# Nets that the case analysis of the named ports holds constant: from each
# port through any cell whose output the timer gives no edge
proc constant_nets {block ports} {
  set todo [lmap port $ports { [$block findBTerm $port] getNet }]
  set found [dict create]
  while {[llength $todo]} {
    set net [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    if {[dict exists $found [$net getName]]} continue
    dict set found [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
        with_output_to_variable text [list report_slews -digits 4 $pin]
        set slews [regexp -all -inline {[0-9.]+:([0-9.]+)} $text]
        set edge 0.0
        foreach {whole late} $slews { set edge [expr {max($edge, $late)}] }
        if {$edge < 0.005} { lappend todo [$output getNet] }
      }
    }
  }
  return $found
}

proc check_congestion {flow_dir report pass {gate 1}} {
  set spots {}
  set direction ""
  set overflow 0
  # The router writes no report when nothing overflows
  if {![file exists $report]} {
    puts "congestion $pass: 0 gcell edges overflow"
    return
  }
  set file [open $report]
  while {[gets $file line] >= 0} {
    regexp {violation type: (\S+)} $line -> direction
    regexp {congestion:\s*(\d+)} $line -> overflow
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend spots [list $direction $overflow $x0 $y0 $x1 $y1]
    }
  }
  close $file
  set totals {}
  foreach spot $spots {
    dict incr totals [lindex $spot 0] [lindex $spot 1]
  }
  puts "congestion $pass: [llength $spots] gcell edges overflow"
  dict for {direction total} $totals {
    puts [format "congestion $pass: %-10s %d tracks short" $direction $total]
  }
  foreach spot [lrange [lsort -integer -decreasing -index 1 $spots] 0 19] {
    puts [format "congestion $pass: hot spot %-10s %2d tracks at (%.0f, %.0f) - (%.0f, %.0f)" {*}$spot]
  }
  if {[llength $spots] && !$gate} {
    puts "congestion $pass: reported, not a stop"
  } elseif {[llength $spots]} {
    if {![info exists ::env(ALLOW_OVERFLOW)] || $::env(ALLOW_OVERFLOW) ne "1"} {
      write_db  $flow_dir/groute_overflow.odb
      write_def $flow_dir/groute_overflow.def
      error "route: global route overflows on [llength $spots] gcell edges after $pass"
    }
    puts "route: carried on with overflow on [llength $spots] gcell edges"
  }
}

if {$stage eq "global"} {

  # --------------------------------------------------------------------------
  # Global route, met1 to met4
  # --------------------------------------------------------------------------

  # Capacity held back per layer for pin access and the detailed router.
  # met1 keeps the stock 0.20: at 0.45, street B/C beside the read ports of
  # TX1 and RX4 overflowed by 313 horizontal tracks, all of them free. met2
  # holds back 0.25: at 0.35 single vertical tracks ran short at the macro
  # corners, where no cell pins need them (run record r07).
  set_global_routing_layer_adjustment met1 0.20
  set_global_routing_layer_adjustment met2 0.22
  set_global_routing_layer_adjustment met3 0.10
  set_global_routing_layer_adjustment met4 0.10

  set congestion_report $flow_dir/groute_congestion.rpt
  clear_congestion $congestion_report
  global_route -congestion_report_file $congestion_report \
    -congestion_iterations 100 -allow_congestion -verbose

  # This route shows the placement's own congestion and is reported. The
  # stops are the routes after repair, whose guides the detailed router
  # reads: in r10 one track over at the corner of RX3 and the corridor was
  # gone once repair had moved and sized cells there.
  check_congestion $flow_dir $congestion_report "first route" 0

  estimate_parasitics -global_routing
  puts "global route before repair"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3

  # --------------------------------------------------------------------------
  # Repair on global routes
  # --------------------------------------------------------------------------

  global_route -start_incremental
  repair_design -slew_margin 20 -cap_margin 20

  # scan_en and scan_mode are constant in both modes, and the timer gives a
  # constant net no edges, so repair passed over their trees while sign-off
  # measured up to 0.93 ns at the side arrays' clock gates and 0.68 ns at
  # the reset bypass muxes (run record r10). Their constant nets get a
  # repair of their own, with the case lifted and every other net held, and
  # with 40% in hand, since the routed wires of these die-wide trees came
  # out up to 40% slower than this estimate.
  set test_ports [get_ports {scan_en scan_mode}]
  set test_nets [constant_nets [ord::get_db_block] {scan_en scan_mode}]
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![dict exists $test_nets [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  unset_case_analysis $test_ports
  repair_design -slew_margin 40 -cap_margin 20
  set_case_analysis 0 $test_ports
  foreach net $held {
    $net setDoNotTouch 0
  }
  puts "route: [dict size $test_nets] constant nets of the test ports repaired alone"
  repair_timing -setup_margin 0.05 -hold_margin 0.10
  source flow/corridor.tcl
  clear_corridor "global route"
  detailed_placement
  global_route -end_incremental

  # --------------------------------------------------------------------------
  # Final global route
  # --------------------------------------------------------------------------

  # The incremental pass routes the repaired nets around the rest without
  # rip-up, and left a few gcell edges over. A whole route of the repaired
  # netlist gives the guides that the detailed router reads.
  clear_congestion $congestion_report
  global_route -congestion_report_file $congestion_report \
    -congestion_iterations 100 -allow_congestion -verbose
  check_congestion $flow_dir $congestion_report "repair"

  # --------------------------------------------------------------------------
  # Antennas
  # --------------------------------------------------------------------------

  clear_congestion $congestion_report
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
  if {[file exists $congestion_report]} {
    check_congestion $flow_dir $congestion_report "antenna repair"
  }
  check_antennas -report_file $flow_dir/groute_antenna.rpt
  check_placement -verbose

  write_guides $flow_dir/groute.guide
  write_db  $flow_dir/groute.odb
  write_def $flow_dir/groute.def

  estimate_parasitics -global_routing
  set report_name groute

} else {

  # --------------------------------------------------------------------------
  # Decap and fill
  # --------------------------------------------------------------------------

  # Decap and fill go in ahead of the router, since decap placed on routed
  # wires can break spacing to them. Gaps of one and two sites take fill.
  filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 \
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
  global_connect
  source flow/npc_fill.tcl
  npc_fill $::env(NPC_PAIRS)

  # The tie cells' padding keeps logic away from them, and fill may abut
  set_placement_padding -global -right 0
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  check_placement -verbose

  # --------------------------------------------------------------------------
  # Detailed route
  # --------------------------------------------------------------------------

  # The guides of the global stage, unless the database kept them
  set guided 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 1} {
      set guided [llength [$net getGuides]]
      break
    }
  }
  if {!$guided} {
    read_guides $flow_dir/groute.guide
  }
  detailed_route -output_drc $flow_dir/route_drc.rpt -droute_end_iter 64 \
    -droute_time_limit 3600 -verbose 1

  # The router's antenna cure can hang 20 diodes and more on a long
  # passing-bus net, which took its buffer over the slew limit whatever
  # margin repair kept before. Limits and timing are repaired on extracted
  # wires wherever they are broken, with the kit's slow-corner rules: the
  # platform's rules gave less capacitance, and a passing-bus input passed
  # here while sign-off found it over its slew and load limits. The slew
  # margin is 20%: with 10%, a buf_2 on a 390 um passing-bus net read
  # 0.061 pF here and 0.067 pF in sign-off's extraction, and came out at
  # 0.533 ns there against the limit of 0.5 (run record r18). The extra
  # rounds take the limits again where a first pass made more nets miss than
  # it mended: one such pass left a clkbuf_4 behind ten diodes on a
  # passing-bus net at 0.54 ns (run record r19).
  repair_routed_timing -extract_args [list -ext_model_file [dict get $corner_rc_rules slow]] \
    -design_args {-slew_margin 20} -hold_margin 0.05 -route_args [list -droute_time_limit 1800] \
    -more_rounds

  # --------------------------------------------------------------------------
  # Checks
  # --------------------------------------------------------------------------

  # Repair can place an and2_0 beside a decap cell
  npc_fill $::env(NPC_PAIRS)

  set antennas [check_antennas -report_file $flow_dir/routed_antenna.rpt]
  set wiring   [check_wiring]
  detailed_route -check_only -output_drc $flow_dir/routed_drc.rpt
  set markers 0
  set report [open $flow_dir/routed_drc.rpt]
  while {[gets $report line] >= 0} {
    if {[string match "*violation type*" $line]} { incr markers }
  }
  close $report
  puts "route: $markers router markers, $antennas antenna violations, $wiring wiring faults"

  # Spare cells
  set group_size [tcl::mathop::+ {*}[lmap {function master count} $spare_group_cells { set count }]]
  set spares 0
  set held 0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    incr spares
    if {[$inst isDoNotTouch]} { incr held }
  }
  puts "route: $held of $spares spare cells dont_touch"
  if {$held != $spare_groups * $group_size} {
    error "route: $held spare cells dont_touch of $spares, [expr {$spare_groups * $group_size}] planned"
  }

  write_db  $flow_dir/routed.odb
  write_def $flow_dir/routed.def
  write_verilog $flow_dir/routed.v

  # DEF holds no dont_touch, so the floorplan check reads it from this list
  set file [open $flow_dir/routed_dont_touch.txt w]
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[$object isDoNotTouch]} { puts $file [$object getName] }
  }
  close $file

  extract_parasitics -ext_model_file [dict get $corner_rc_rules slow] -for_timing
  set report_name routed
}

# ----------------------------------------------------------------------------
# Timing, slow and fast
# ----------------------------------------------------------------------------

foreach corner $corners {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -format full_clock_expanded -fields {slew capacitance fanout} -digits 3
  report_checks -path_delay min -scenes $corner -format full_clock_expanded -digits 3
}
foreach corner $corners {
  foreach delay {max min} {
    puts "worst $delay slack at $corner"
    report_checks -path_delay $delay -scenes $corner -group_path_count 1 -format end -digits 3
  }
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_clock_skew -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 3 \
  > $flow_dir/${report_name}_worst20.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 3 \
  > $flow_dir/${report_name}_hold20.rpt

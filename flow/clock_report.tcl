# ============================================================================
# clock_report.tcl : skew and insertion delay per clock and corner
# ============================================================================

set stage_in [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "routed"}]
set ::clock_tree_built 1
source flow/read_corners.tcl

set_propagated_clock [all_clocks]
# Routed wires are extracted with each corner's own rules of the kit, the
# ones that sign-off reads, and each corner reads its own SPEF back.
if {$stage_in eq "routed"} {
  foreach corner $corners {
    extract_parasitics -ext_model_file [dict get $corner_rc_rules $corner] -for_timing
    write_spef $::env(FLOW_DIR)/clock_report_$corner.spef
  }
  foreach corner $corners {
    read_spef -corner $corner $::env(FLOW_DIR)/clock_report_$corner.spef
  }
} elseif {$stage_in eq "groute"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Every register counts, at every level of the tree, at its active edge and
# midway between early and late. Latches and the SRAM clock pins are
# listed apart, the SRAMs by how far they lead the registers' mean. Any
# register further than the limit from its clock's mean fails the run.
# The five earliest and latest registers at the first corner go to the log.
set offset_limit [expr {[info exists ::env(CLOCK_OFFSET_LIMIT)] ? $::env(CLOCK_OFFSET_LIMIT) : 0.30}]

proc sink_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  foreach edge {^ v} {
    set head "($clock $edge) r "
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  return ""
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

set failures 0
set rows {}
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
  set registers {}
  set latches {}
  set macros {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [get_property [$pin instance] ref_name]
    if {$master eq $sram_master} {
      lappend macros $pin
    } elseif {[string match *dlx* $master]} {
      lappend latches $pin
    } else {
      lappend registers $pin
    }
  }
  foreach corner $corners {
    set register_times {}
    set named {}
    set missing 0
    foreach pin $registers {
      set time [sink_arrival $pin $clock $corner]
      if {$time eq ""} { incr missing; continue }
      lappend register_times $time
      lappend named [list [get_full_name $pin] $time]
    }
    if {$corner eq [lindex $corners 0]} {
      set named [lsort -real -index 1 $named]
      foreach entry [concat [lrange $named 0 4] [lrange $named end-4 end]] {
        puts [format "clock_report: %-9s %-8s %8.3f  %s" $clock $corner [lindex $entry 1] [lindex $entry 0]]
      }
    }
    set gate_times {}
    foreach pin $latches {
      set time [sink_arrival $pin $clock $corner]
      if {$time ne ""} { lappend gate_times $time }
    }
    set macro_times {}
    foreach pin $macros {
      set time [sink_arrival $pin $clock $corner]
      if {$time eq ""} continue
      lappend macro_times $time
      if {$corner eq [lindex $corners 0]} {
        puts [format "clock_report: %-9s %-8s %8.3f  %s" $clock $corner $time [get_full_name $pin]]
      }
    }
    if {[llength $register_times] == 0} {
      puts "clock_report: FAIL $clock at $corner has no register arrivals"
      incr failures
      continue
    }
    set low  [tcl::mathfunc::min {*}$register_times]
    set high [tcl::mathfunc::max {*}$register_times]
    set middle [mean $register_times]
    set offset [expr {max($high - $middle, $middle - $low)}]
    set macro_lead "-"
    if {[llength $macro_times]} {
      set macro_lead [format "%.3f to %.3f" \
        [expr {$middle - [tcl::mathfunc::max {*}$macro_times]}] [expr {$middle - [tcl::mathfunc::min {*}$macro_times]}]]
    }
    set gate_low "-"
    if {[llength $gate_times]} {
      set gate_low [format "%.3f" [tcl::mathfunc::min {*}$gate_times]]
    }
    lappend rows [list $clock $corner [llength $register_times] $low $middle $high [expr {$high - $low}] $offset \
      [llength $gate_times] $gate_low [llength $macro_times] $macro_lead]
    if {$missing} {
      puts "clock_report: FAIL $clock at $corner, $missing register clock pins without an arrival"
      incr failures
    }
    if {$offset > $offset_limit} {
      puts [format "clock_report: FAIL %s at %s, a register %.3f ns from the mean, limit %.3f" $clock $corner $offset $offset_limit]
      incr failures
    }
  }
}

# ----------------------------------------------------------------------------
# SRAM ports against their capture registers
# ----------------------------------------------------------------------------

# The half-cycle read runs from a macro's read clock pin (clk1) to the
# registers on its dout1 pins, so clk1 is measured against the mean of that
# macro's own capture registers, and fails beyond the limit either way
# (specification, section 14.2). Port 0 only writes: its dout0 is unread,
# so clk0 times no read, and its lag is listed beside clk1's for the record.
# Its paths are the address, data and chip-select inputs against the gated
# edge, which sign-off's setup and hold time.
source flow/netlist.tcl
set port_limit [expr {[info exists ::env(CLOCK_PORT_LIMIT)] ? $::env(CLOCK_PORT_LIMIT) : 0.20}]

set clock_pins [dict create]
foreach clock [all_clocks] {
  foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
    dict lappend clock_pins [get_full_name [$pin instance]] [list $pin [get_name $clock] [get_name [$pin port]]]
  }
}

# The timer names instances without the database's escapes
proc timer_name {inst} {
  string map {\\ ""} [$inst getName]
}

set port_rows {}
foreach macro [[ord::get_db_block] getInsts] {
  if {[[$macro getMaster] getName] ne $sram_master} continue
  set captures {}
  foreach iterm [$macro getITerms] {
    if {![string match dout1* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {$inst ne $macro && [[$inst getMaster] isSequential] && [dict exists $clock_pins [timer_name $inst]]} {
        lappend captures [lindex [dict get $clock_pins [timer_name $inst]] 0]
      }
    }
  }
  foreach port {clk0 clk1} {
    set name "[macro_slot [$macro getName]] $port"
    set pin ""
    if {[dict exists $clock_pins [timer_name $macro]]} {
      foreach entry [dict get $clock_pins [timer_name $macro]] {
        if {[lindex $entry 2] eq $port} { set pin [lindex $entry 0] }
      }
    }
    if {[llength $captures] == 0 || $pin eq ""} {
      puts "clock_report: FAIL $name has no capture registers or no clock pin in the timer"
      incr failures
      continue
    }
    set lags {}
    foreach corner $corners {
      set times [lmap capture $captures { sink_arrival [lindex $capture 0] [lindex $capture 1] $corner }]
      set time [sink_arrival $pin [lindex $captures 0 1] $corner]
      if {$time eq "" || "" in $times} {
        puts "clock_report: FAIL $name at $corner, a clock pin without an arrival"
        incr failures
        lappend lags ""
        continue
      }
      set lag [expr {$time - [mean $times]}]
      lappend lags $lag
      if {$port eq "clk1" && abs($lag) > $port_limit} {
        puts [format "clock_report: FAIL %s at %s, %.3f ns from its capture registers, limit %.3f" $name $corner $lag $port_limit]
        incr failures
      }
    }
    lappend port_rows [list $name [llength $captures] $lags]
  }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

puts ""
puts [format "%-10s %-8s %9s %8s %8s %8s %8s %8s %6s %8s %6s  %s" \
  Clock Corner Registers "Min(ns)" "Mean" "Max" "Skew" "Offset" Latches "Earliest" Macros "Macro lead (ns)"]
foreach row $rows {
  lassign $row clock corner count low middle high skew offset gate_count gate_low macro_count macro_lead
  puts [format "%-10s %-8s %9d %8.3f %8.3f %8.3f %8.3f %8.3f %6d %8s %6d  %s" \
    $clock $corner $count $low $middle $high $skew $offset $gate_count $gate_low $macro_count $macro_lead]
}
puts ""
puts [format "%-14s %9s  %s" "Port clock" Registers "Lag behind the capture registers (ns) by corner"]
foreach row $port_rows {
  lassign $row name count lags
  set columns {}
  foreach corner $corners lag $lags {
    lappend columns [expr {$lag eq "" ? "$corner -" : [format "%s %+.3f" $corner $lag]}]
  }
  set note [expr {[string match "* clk0" $name] ? "  (write port, listed)" : ""}]
  puts [format "%-14s %9d  %s%s" $name $count [join $columns ", "] $note]
}
puts ""

# ----------------------------------------------------------------------------
# Tree size and edges
# ----------------------------------------------------------------------------

# The slowest edge at a set of pins at one corner, rising or falling
proc worst_slew {pins corner} {
  set worst 0.0
  foreach pin $pins {
    with_output_to_variable text [list report_slews -scenes $corner -digits 4 $pin]
    foreach {edge range} [lrange [split [string trim $text]] end-3 end] {
      set worst [expr {max($worst, [lindex [split $range :] 1])}]
    }
  }
  return $worst
}

proc dict_value {values key} {
  expr {[dict exists $values $key] ? [dict get $values $key] : 0}
}

# Buffers and wire of each tree, found from the clock port behind each cell
# that drives a clock net
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tree_cells [dict create]
set tree_wire  [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [net_driver $net]
  set clock ""
  if {$driver ne "NULL"} {
    set input [[$driver getInst] findITerm A]
    if {$input ne "NULL"} { set clock [clock_source $input] }
  } else {
    foreach bterm [$net getBTerms] { set clock [$bterm getName] }
  }
  if {$clock eq ""} continue
  if {$driver ne "NULL" && [string match *clkbuf* [[[$driver getInst] getMaster] getName]]} {
    dict incr tree_cells $clock
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict set tree_wire $clock [expr {[dict_value $tree_wire $clock] + [$wire getLength]}]
  }
}

puts ""
puts [format "%-10s %8s %9s  %s" Clock Buffers "Wire(mm)" "Worst register clock-pin slew (ns) by corner"]
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
  set pins [all_registers -clock $clock -clock_pins]
  set slews [lmap corner $corners { format "%s %.3f" $corner [worst_slew $pins $corner] }]
  puts [format "%-10s %8d %9.1f  %s" $clock [dict_value $tree_cells $clock] \
    [expr {[dict_value $tree_wire $clock] / double($dbu) / 1000.0}] [join $slews ", "]]
}

# SRAM inputs by class. The macro's Liberty allows 0.5 ns at every input by
# default and 0.04 ns at address and mask pins, which no cell meets.
set classes {addr {addr0* addr1*} wmask {wmask0*} din {din0*} csb {csb0 csb1} web {web0} clk {clk0 clk1}}
puts ""
puts [format "%-8s %6s  %s" "SRAM pin" Pins "Worst transition (ns) by corner"]
foreach {class patterns} $classes {
  set pins [get_pins [lmap pattern $patterns { string cat "*u_macro/" $pattern }]]
  set slews [lmap corner $corners { format "%s %.3f" $corner [worst_slew $pins $corner] }]
  puts [format "%-8s %6d  %s" $class [llength $pins] [join $slews ", "]]
}
puts ""

# The timer's own figures, between registers joined by a path
foreach corner $corners {
  puts "corner $corner"
  report_clock_skew -scenes $corner -digits 3
}

if {$failures} {
  puts "clock report: $failures failures"
  exit 1
}
puts "clock report: passed"

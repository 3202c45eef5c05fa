# ============================================================================
# netlist.tcl : netlist queries shared by flow and checks
# ============================================================================

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# The clock port behind a flop, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} { set next [$inst findITerm A] }
    if {$next eq "NULL"} break
    set net [$next getNet]
  }
  return ""
}

# The slot of an SRAM instance: the replay buffer by its name, receive and
# transmit buffers by their path below the unit, numbered by the first index
# in that path
proc macro_slot {name} {
  set local [string tolower [join [lrange [split $name "./"] 1 end] "."]]
  set index 0
  regexp {(\d+)} $local -> index
  if {[string match *replay* $name]} { return REPLAY }
  if {[string match *rx* $local]}    { return RX$index }
  if {[string match *tx* $local]}    { return TX$index }
  return ""
}

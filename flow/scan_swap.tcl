# ============================================================================
# scan_swap.tcl : replace every flip-flop by its scan twin
# ============================================================================

# Each sky130_fd_sc_hd__dfXX_N becomes sky130_fd_sc_hd__sdfXX_N in place,
# keeping its name, nets and fence. SCE joins scan_en at once. SCD is tied
# to scan_en as well until the chains are stitched after global placement,
# which keeps it constant in every mode meanwhile.

set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped     0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(df[a-z]+)_(\d+)$} $master_name -> kind drive]} continue

  set twin [[ord::get_db] findMaster sky130_fd_sc_hd__s${kind}_$drive]
  if {$twin eq "NULL"} {
    error "scan_swap: $master_name of [$inst getName] has no scan twin"
  }

  set name  [$inst getName]
  set group [$inst getGroup]
  set pins  {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }

  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  [$inst findITerm SCD] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  incr swapped
}

puts "scan_swap: $swapped flip-flops replaced"

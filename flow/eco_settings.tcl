# ============================================================================
# eco_settings.tcl : settings of the ECO stage
# ============================================================================

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

set move_limit      300

# Rounds of repair, the first on placement estimates and any further one on
# extracted wires while setup falls short of the base's worst slack by more
# than setup_tolerance ns, or hold, slew or load misses. The first round
# aims estimate_allowance ns above the base's worst slack.
set repair_rounds      3
set setup_tolerance    0.10
set estimate_allowance 0.15

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set wide_net_pins   16

# New flops that one clock leaf may take, and the reach in um of a leaf
# that the removed flops emptied, for the nearest new flop
set leaf_additions   2
set empty_leaf_reach 400.0

# A base net read by more new pins than branch_loads, or from further than
# branch_reach um, is read through a branch buffer
set branch_loads    4
set branch_reach    150.0

# Ports held by case analysis, whose nets are read without a branch buffer
set held_ports      {scan_en scan_mode}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set tie_master    sky130_fd_sc_hd__conb_1
set branch_buffer sky130_fd_sc_hd__buf_2
set fill_masters  {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
                   sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2
                   sky130_fd_sc_hd__fill_1}

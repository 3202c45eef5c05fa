# ============================================================================
# settings.tcl : floorplan, grid and placement settings
# ============================================================================

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

set platform_dir   $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef       $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef       $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set sram_master    sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lef       $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$sram_master.lef
set slow_lib       $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set site_name      unithd
set tap_master     sky130_fd_sc_hd__tapvpwrvgnd_1
set endcap_master  sky130_fd_sc_hd__decap_3
set tap_distance   14

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set target_utilization  0.45
set utilization_band    {0.40 0.50}
set cell_growth         1.1
set aspect_ratio        1.4
set core_margin         10.0

# The outline was frozen with the RTL (specification, section 12.4) and is
# a limit since. The formula of section 13.1 is still worked out and
# printed, so that the utilization it gives for this netlist is seen.
set frozen_core_size    {3072.80 2195.04}
set macro_grid_pitch    6.9
set macro_grid_offset   0.8

# ----------------------------------------------------------------------------
# Macro slots
# ----------------------------------------------------------------------------

# Columns from the west core edge: model strip, west column, passing-bus
# corridor between two pin-access margins, middle column, then the east
# column after a 60 um channel. The lane logic fills the east region.
set west_strip        150.0
set pin_margin        30.0
set corridor_width    150.0
set channel_width     60.0

# Receive macros face port 0 east to the receive framer and port 1 west to
# the drain, transmit macros port 0 west to the model FIFOs and port 1 east
# to the transmit framer. Row B turns its macros so that the write data of
# RX3, RX4 and REPLAY faces street A/B.
#
# slot  column  row  orientation
set macro_slots {
  RX0     west    A  MY
  RX1     middle  A  MY
  RX2     east    A  MY
  RX3     west    B  R180
  RX4     middle  B  R180
  REPLAY  east    B  R180
  TX0     west    C  R0
  TX1     middle  C  R0
  TX2     east    C  R0
}

# Compass face of each port's side-face controls, by slot kind
set control_faces {
  RX      {0 east 1 west}
  TX      {0 west 1 east}
  REPLAY  {0 east 1 west}
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_hor_layer   met3
set pin_ver_layer   met2
set pass_layers     {met2 met4}
set pass_pin_pitch  1.0

# prefix patterns and their edge; lane pins split the east edge in halves
set pin_sides {
  lane_in_*       east_north
  lane_out_*      east_south
  core_clk        east
  core_rst_n      east
  model_*         west
  ring_*          west
  scan_*          west
  pass_in_*       south
  pass_out_*      north
}

# ----------------------------------------------------------------------------
# Blockages
# ----------------------------------------------------------------------------

# Soft strip along the north and south face of each macro
set face_strip_height  7.0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set signal_min_layer  met1
set signal_max_layer  met4
set supply_top_layer  met5

# ----------------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------------

set place_density     0.35

# One free site right of every cell, through the repair of global route.
# Without it the streets overflowed by single tracks at the macro corners.
set cell_padding      1
set scan_chain_count  16
set scan_chain_clocks {
  core_clk   {0 1 2 3 4 5 6 7 8 9 10 11 12 13}
  model_clk  {14}
  ring_clk   {15}
}
set scan_chain_max_spread 0.10
set synchronizer_first_stage {*stage1*}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# One group in every region of the core that holds logic, the rest shared
# over the finer tiles by their logic cells. Every spare is named
# spare_<group>_<function><index>, and the tie cell's low output net
# spare_<group>_low.
set spare_groups  54
set spare_regions {8 6}
set spare_tiles   {12 8}
set spare_reach   400.0
set spare_clock   core_clk

# A spare flip-flop without a leaf buffer within 100 um gets a leaf of its
# own, driven from beside the nearest leaf buffer by the tree's largest
# buffer: one copy of a clkbuf_4 leaf buffer took 236 ps of slew at tt over
# 609 um of wire to its flop (run record r18)
set spare_clock_copy sky130_fd_sc_hd__clkbuf_16
set spare_group_cells {
  inv     sky130_fd_sc_hd__inv_2     2
  nand    sky130_fd_sc_hd__nand2_2   2
  nor     sky130_fd_sc_hd__nor2_2    2
  ao      sky130_fd_sc_hd__a21o_2    1
  mux     sky130_fd_sc_hd__mux2_2    1
  flop    sky130_fd_sc_hd__sdfrtp_2  1
  buf     sky130_fd_sc_hd__buf_4     1
  tie     sky130_fd_sc_hd__conb_1    1
}

# Cells without logic, left out of the logic cell counts
set physical_cells {*__tapvpwrvgnd_* *__decap_* *__fill_* *__diode_*}

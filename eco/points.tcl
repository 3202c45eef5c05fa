# ============================================================================
# points.tcl : netlist plan of the ECO, cut points and removals
# ============================================================================

# Registers are named as in the RTL; the instance adds a suffix such as
# $_DFF_PP0_. A range [a:b] stands for bits a to b, in order, on both sides
# of a pair.

# The gates come from the synthesis of rx_eep alone (make eco-unit-synth).
set eco_instance u_vc_buffers.u_rx_buffers.u_eep
set eco_netlist  build/eco/unit/synth/synth.v

# ----------------------------------------------------------------------------
# Inputs from register outputs
# ----------------------------------------------------------------------------

# rx_eep input, then the register whose Q net drives it
set eco_q_inputs {
  link_restart          u_link_tx.u_retry_ctrl.restart_q
  start_at_write[0:9]   u_vc_buffers.u_rx_buffers.start_at_write[0:9]
  committed[0:29]       u_vc_buffers.u_rx_buffers.committed[0:29]
  head_slot[0:19]       u_vc_buffers.u_rx_buffers.head_slot[0:19]
  frame_vc[0:3]         u_vc_buffers.u_rx_buffers.frame_vc[0:3]
  frame_slot[0:1]       u_vc_buffers.u_rx_buffers.frame_slot[0:1]
}

# ----------------------------------------------------------------------------
# D pins
# ----------------------------------------------------------------------------

# Register, rx_eep input that takes the net cut from its D pin, and rx_eep
# output that drives the D pin
set eco_d_cuts {
  u_vc_buffers.u_rx_buffers.frame_open             frame_open_next            frame_open_d
  u_vc_buffers.u_rx_buffers.frame_vc[0:3]          frame_vc_next[0:3]         frame_vc_d[0:3]
  u_vc_buffers.u_rx_buffers.frame_slot[0:1]        frame_slot_next[0:1]       frame_slot_d[0:1]
  u_vc_buffers.u_rx_buffers.frame_count[0:6]       frame_count_next[0:6]      frame_count_d[0:6]
  u_vc_buffers.u_rx_buffers.frame_end              frame_end_next             frame_end_d
  u_vc_buffers.u_rx_buffers.frame_end_index[0:5]   frame_end_index_next[0:5]  frame_end_index_d[0:5]
  u_vc_buffers.u_rx_buffers.wr_en[0:4]             wr_en_next[0:4]            wr_en_d[0:4]
  u_vc_buffers.u_rx_buffers.wr_addr[0:8]           wr_addr_next[0:8]          wr_addr_d[0:8]
  u_vc_buffers.u_rx_buffers.wr_data[32]            wr_side_next               wr_side_d
  u_vc_buffers.u_rx_buffers.wr_data[0:7]           wr_types_next[0:7]         wr_types_d[0:7]
  u_vc_buffers.u_rx_buffers.free_count[0:29]       free_next[0:29]            free_d[0:29]
  u_vc_buffers.u_rx_buffers.fct[0]                 fct_low_next[0]            fct_low_d[0]
  u_vc_buffers.u_rx_buffers.fct[8]                 fct_low_next[1]            fct_low_d[1]
  u_vc_buffers.u_rx_buffers.fct[16]                fct_low_next[2]            fct_low_d[2]
  u_vc_buffers.u_rx_buffers.fct[24]                fct_low_next[3]            fct_low_d[3]
  u_vc_buffers.u_rx_buffers.fct[32]                fct_low_next[4]            fct_low_d[4]
  u_vc_buffers.u_rx_buffers.fct[40]                fct_low_next[5]            fct_low_d[5]
  u_vc_buffers.u_rx_buffers.fct[48]                fct_low_next[6]            fct_low_d[6]
  u_vc_buffers.u_rx_buffers.fct[56]                fct_low_next[7]            fct_low_d[7]
  u_vc_buffers.u_rx_buffers.fct[64]                fct_low_next[8]            fct_low_d[8]
  u_vc_buffers.u_rx_buffers.fct[72]                fct_low_next[9]            fct_low_d[9]
}

# ----------------------------------------------------------------------------
# Q nets taken over
# ----------------------------------------------------------------------------

# Register, rx_eep input on its Q pin, and rx_eep output that drives the
# old Q net. The scan-data pin of the next flop stays on the Q pin.
set eco_q_cuts {
  u_rx_framer.u_accept.rxw_commit                       rxw_commit      commit_seen
  u_vc_buffers.u_model_fifos.u_out_ready_sync.q[0:9]    out_ready[0:9]  drain_ready[0:9]
}

# ----------------------------------------------------------------------------
# New flops
# ----------------------------------------------------------------------------

# New flop, then the removed flop whose site, clock leaf, reset net and scan
# position it takes
set eco_new_flops {
  eep_pending[0]   u_vc_buffers.u_rx_buffers.start_slot[0]
  eep_pending[1]   u_vc_buffers.u_rx_buffers.start_slot[2]
  eep_pending[2]   u_vc_buffers.u_rx_buffers.start_slot[4]
  eep_pending[3]   u_vc_buffers.u_rx_buffers.start_slot[6]
  eep_pending[4]   u_vc_buffers.u_rx_buffers.start_slot[8]
  eep_pending[5]   u_vc_buffers.u_rx_buffers.start_slot[10]
  eep_pending[6]   u_vc_buffers.u_rx_buffers.start_slot[12]
  eep_pending[7]   u_vc_buffers.u_rx_buffers.start_slot[14]
  eep_pending[8]   u_vc_buffers.u_rx_buffers.start_slot[16]
  eep_pending[9]   u_vc_buffers.u_rx_buffers.start_slot[18]
  eep_commit       u_vc_buffers.u_rx_buffers.start_slot[1]
}

# ----------------------------------------------------------------------------
# Removals
# ----------------------------------------------------------------------------

# Flops that the patched RTL no longer has. Cells whose every load is one
# of them go too, and the links of their scan chains are bridged.
set eco_removed_flops {
  u_vc_buffers.u_rx_buffers.start_slot[0:19]
  u_vc_buffers.u_rx_buffers.start_index[0:59]
  u_vc_buffers.u_rx_drain.restart_q
  u_vc_buffers.u_rx_drain.restart_qq
}

# The loads that the removed flops still have are tied to this value.
set eco_tie_value 0

# Every load of these Q nets in the frozen netlist, the scan-data pin
# aside, moves to an OR with link_restart. That sets the select of the
# link-reset discard to 0 in every state.
set eco_masked {
  u_vc_buffers.u_rx_buffers.start_at_write[0:9]
}

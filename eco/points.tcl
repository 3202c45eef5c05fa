# ============================================================================
# points.tcl : registers that the ECO plan changes, adds and removes
# ============================================================================

# Registers are named as in the RTL. A range [a:b] stands for bits a to b.
# The ECO's cone search must find exactly these new and removed flops, a
# changed D pin at every register of eco_d_cuts, and no changed register
# input that the cut points, removals and masks below cannot reach.
set eco_instance u_vc_buffers.u_rx_buffers.u_eep

# Register behind rx_eep's link_restart, the restart flag of the retry
# controller
set eco_link_restart u_link_tx.u_retry_ctrl.restart_q

# ----------------------------------------------------------------------------
# D pins
# ----------------------------------------------------------------------------

# Registers whose D pin rx_eep drives, with their old next state passed
# through it
set eco_d_cuts {
  u_vc_buffers.u_rx_buffers.frame_open
  u_vc_buffers.u_rx_buffers.frame_vc[0:3]
  u_vc_buffers.u_rx_buffers.frame_slot[0:1]
  u_vc_buffers.u_rx_buffers.frame_count[0:6]
  u_vc_buffers.u_rx_buffers.frame_end
  u_vc_buffers.u_rx_buffers.frame_end_index[0:5]
  u_vc_buffers.u_rx_buffers.wr_en[0:4]
  u_vc_buffers.u_rx_buffers.wr_addr[0:8]
  u_vc_buffers.u_rx_buffers.wr_data[32]
  u_vc_buffers.u_rx_buffers.wr_data[0:7]
  u_vc_buffers.u_rx_buffers.free_count[0:29]
  u_vc_buffers.u_rx_buffers.fct[0]
  u_vc_buffers.u_rx_buffers.fct[8]
  u_vc_buffers.u_rx_buffers.fct[16]
  u_vc_buffers.u_rx_buffers.fct[24]
  u_vc_buffers.u_rx_buffers.fct[32]
  u_vc_buffers.u_rx_buffers.fct[40]
  u_vc_buffers.u_rx_buffers.fct[48]
  u_vc_buffers.u_rx_buffers.fct[56]
  u_vc_buffers.u_rx_buffers.fct[64]
  u_vc_buffers.u_rx_buffers.fct[72]
}

# ----------------------------------------------------------------------------
# Q nets taken over
# ----------------------------------------------------------------------------

# Registers whose loads, the scan-data pin aside, rx_eep takes over
# (commit_seen and drain_ready)
set eco_q_cuts {
  u_rx_framer.u_accept.rxw_commit
  u_vc_buffers.u_model_fifos.u_out_ready_sync.q[0:9]
}

# ----------------------------------------------------------------------------
# New and removed flops
# ----------------------------------------------------------------------------

set eco_new_flops {
  eep_pending[0:9]
  eep_commit
}

# Flops that the patched RTL no longer has. Their remaining loads in the
# link-reset discard are tied to 0.
set eco_removed_flops {
  u_vc_buffers.u_rx_buffers.start_slot[0:19]
  u_vc_buffers.u_rx_buffers.start_index[0:59]
  u_vc_buffers.u_rx_drain.restart_q
  u_vc_buffers.u_rx_drain.restart_qq
}

# Registers whose every load, the scan-data pin aside, moves to an OR with
# link_restart, which holds the discard's select at 0
set eco_masked {
  u_vc_buffers.u_rx_buffers.start_at_write[0:9]
}

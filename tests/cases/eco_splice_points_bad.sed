# frame_slot ahead of frame_vc in the D pins, so that the plan's order no
# longer matches the next-state inputs of rx_eep
/^  u_vc_buffers\.u_rx_buffers\.frame_vc\[0:3\]$/{
  h
  d
}
/^  u_vc_buffers\.u_rx_buffers\.frame_slot\[0:1\]$/G

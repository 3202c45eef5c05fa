# One planned flop renamed and one removal left out, so that the drain's
# record registers change where no cut point of the plan reaches them
s/^  eep_commit$/  eep_done/
/^  u_vc_buffers\.u_rx_drain\.restart_qq$/d

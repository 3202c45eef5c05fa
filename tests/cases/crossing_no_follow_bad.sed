# An open half that closes only on the peer-in-reset flag, not when it sees
# the peer closing or closed
s/if (peer_down || !peer_status\[0\]) begin/if (peer_down) begin/

# The beat counter of the transmit framer loses its reset value
s/beat_q <= 8'd0;/beat_q <= beat_q;/

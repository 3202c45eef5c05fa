# The first receive macro 10 times further east, and the first met4 strap
# segment of the grid gone
0,/u_rx_ram\.u_macro sky130_sram/{/u_rx_ram\.u_macro sky130_sram/s/FIXED ( \([0-9]*\) /FIXED ( \10 /}
0,/^ *NEW met4 .*SHAPE STRIPE/{/^ *NEW met4 .*SHAPE STRIPE/d}

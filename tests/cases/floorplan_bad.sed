# Turns the north-row receive macros from FN to N
/sky130_sram_2kbyte_1rw1r_32x512_8 /s/ FN ;/ N ;/
# Moves one read register of TX2 to the die's south-west corner
/^ *- u_vc_buffers.g_tx\\\[2\\\].u_tx_ram.rd_data\\\[5\\\]\$_DFF_P_ /s/( [0-9]* [0-9]* )/( 20000 20000 )/
# Moves the read-port clock gate of TX2 to the same corner
/^ *- u_vc_buffers.g_tx\\\[2\\\].u_tx_ram.u_rd_gate.u_icg /s/( [0-9]* [0-9]* )/( 20000 20000 )/

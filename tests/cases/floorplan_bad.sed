# Turns the north-row receive macros from FN to N
/sky130_sram_2kbyte_1rw1r_32x512_8 /s/ FN ;/ N ;/

# Renames the flip-flop of spare group 9 out of the spares
s/spare_9_flop1/lost_9_flop1/g
# Connects the output of a NAND2 of spare group 12 to its tie net
s/( spare_12_tie1 LO )/( spare_12_tie1 LO ) ( spare_12_nand1 Y )/
# Takes the clock pin of the flip-flop of spare group 30 off its leaf
s/ ( spare_30_flop1 CLK )//

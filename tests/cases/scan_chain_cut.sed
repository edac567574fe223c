# Tie the first scan input in the netlist to 0, which cuts the chain that runs through that flop
0,/\.SI(/ s/\.SI([^)]*)/.SI(1'b0)/

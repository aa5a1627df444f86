# The first scan flop loses its scan input, so the chain before it ends nowhere.
0,/\.SI(net[0-9]*)/s//.SI(1'b0)/

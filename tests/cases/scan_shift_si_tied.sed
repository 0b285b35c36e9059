# The first scan flop's SI tied low, so that its chain carries zeros
0,/\.SI([^)]*)/s//.SI(1'b0)/

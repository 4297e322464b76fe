# the first scan enable of the netlist tied low, so that its flop or clock gate leaves the chain in shift
0,/\.SE(/s/\.SE([^)]*)/.SE(1'b0)/

# s_axi_awvalid moved from the north edge to the middle of the west edge, where no interface of the partition may sit
/^ *- s_axi_awvalid + NET/,/;$/s/+ PLACED ( -*[0-9]* -*[0-9]* ) [A-Z]* ;/+ PLACED ( 0 55000 ) E ;/

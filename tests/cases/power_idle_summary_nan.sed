s/^cells u_port3 .*/cells u_port3 -nan/

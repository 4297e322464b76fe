# u_port1 placed at x = 125 um, which leaves a channel of over 25 um west of it
/^ *- u_port1 hbsr_port /s/( [0-9]* \([0-9]*\) )/( 125000 \1 )/

r2	changed	D:signature
registers_changed	1
patch endpoint	r2$_DFF_PN0_	D	net:eco_net_12
patch pin	eco_cell_22	A	pin:r1$_DFF_PN0_/Q

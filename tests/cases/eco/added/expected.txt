r4	new	-
r3	removed	-
y	port changed	-
patch cell	r4$_DFFE_PN0P_	sg13g2_sdfrbpq_1	r4$_DFFE_PN0P_
patch pin	r4$_DFFE_PN0P_	CLK	clock:rise:port:clk
patch pin	r4$_DFFE_PN0P_	SCE	port:scan_en
patch port	y	net:eco_net_y

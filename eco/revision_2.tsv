# Metal revision 2 on release 1.3's layout: REVISION in CONFIG bits 11:8 and IDCODE version 2
# One line a cell pin, tab separated. "-" is an open pin.
instance	pin	old_net	new_net	reason
u_tap.g_version[0].u_bit.u_high	H	_012760_	_022829_	version bit 0 goes to 0, so the high cell leaves the bit's net
u_tap.g_version[0].u_bit.u_low	L	_022829_	_012760_	and the low cell of the pair drives it
u_tap.g_version[1].u_bit.u_low	L	_012761_	_022830_	version bit 1 goes to 1, so the low cell leaves the bit's net
u_tap.g_version[1].u_bit.u_high	H	_022830_	_012761_	and the high cell of the pair drives it
spare_10_05_ao32	A1	spare_10_05_low	net471	CONFIG decode, araddr[11:6] all 0
spare_10_05_ao32	A2	spare_10_05_low	_012682_	CONFIG decode, araddr[3:2] is 01
spare_10_05_ao32	A3	spare_10_05_low	_012686_	CONFIG decode, araddr[5:4] is 00 (B1 and B2 stay on the low tie, so the cell is a three-input AND)
spare_10_05_ao32	Y	-	rev2_config_read	CONFIG decode out
spare_10_05_ao21	A1	spare_10_05_low	rev2_config_read	read data bit 8 takes REVISION[0] on a CONFIG read
spare_10_05_ao21	A2	spare_10_05_low	_012760_	REVISION[0] from the version bit 0 tie net
spare_10_05_ao21	B	spare_10_05_low	_030698_	read data bit 8 from the other registers
spare_10_05_ao21	Y	-	rev2_read_value_8	read data bit 8 with REVISION[0]
_072995_	B2	_030698_	rev2_read_value_8	the rdata[8] load mux takes the new value
spare_10_05_ao22	A1	spare_10_05_low	rev2_config_read	read data bit 9 takes REVISION[1] on a CONFIG read
spare_10_05_ao22	A2	spare_10_05_low	_012761_	REVISION[1] from the version bit 1 tie net
spare_10_05_ao22	B1	spare_10_05_low	_030706_	read data bit 9 from the other registers
spare_10_05_ao22	B2	spare_10_05_low	spare_10_05_high	B1 passes only with B2 high (the group has one AO21)
spare_10_05_ao22	Y	-	rev2_read_value_9	read data bit 9 with REVISION[1]
_073003_	B2	_030706_	rev2_read_value_9	the rdata[9] load mux takes the new value
spare_11_05_ao21	A1	spare_11_05_low	rev2_config_read	read data bit 10 takes REVISION[2] on a CONFIG read
spare_11_05_ao21	A2	spare_11_05_low	_012762_	REVISION[2] from the version bit 2 tie net
spare_11_05_ao21	B	spare_11_05_low	_030714_	read data bit 10 from the other registers
spare_11_05_ao21	Y	-	rev2_read_value_10	read data bit 10 with REVISION[2]
_073011_	B2	_030714_	rev2_read_value_10	the rdata[10] load mux takes the new value
spare_11_05_ao22	A1	spare_11_05_low	rev2_config_read	read data bit 11 takes REVISION[3] on a CONFIG read
spare_11_05_ao22	A2	spare_11_05_low	_012763_	REVISION[3] from the version bit 3 tie net
spare_11_05_ao22	B1	spare_11_05_low	_030721_	read data bit 11 from the other registers
spare_11_05_ao22	B2	spare_11_05_low	spare_11_05_high	B1 passes only with B2 high (the group has one AO21)
spare_11_05_ao22	Y	-	rev2_read_value_11	read data bit 11 with REVISION[3]
_073018_	B2	_030721_	rev2_read_value_11	the rdata[11] load mux takes the new value

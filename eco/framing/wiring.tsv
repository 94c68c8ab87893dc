# Metal-only wiring of the framing fix on spare group 07. Nets named framing_* are new, every other
# net is one of release 2.0. Pins not listed stay as they are, and the group's other inputs stay on
# spare_07_low.
instance	pin	net
spare_07_inv0	A	_11581_
spare_07_inv0	Y	framing_take
spare_07_nand0	A	framing_take
spare_07_nand0	B	_11594_
spare_07_nand0	Y	framing_end_n
spare_07_nand1	A	_11643_
spare_07_nand1	B	framing_end_n
spare_07_nand1	Y	framing_clear
spare_07_inv1	A	_14024_
spare_07_inv1	Y	framing_event_n
spare_07_aoi0	A1	framing_seen_n
spare_07_aoi0	A2	framing_event_n
spare_07_aoi0	B1	framing_clear
spare_07_aoi0	B2	framing_clear
spare_07_aoi0	Y	framing_seen_next
spare_07_flop0	D	framing_seen_next
spare_07_flop0	QN	framing_seen_n
spare_07_nor0	A	framing_seen_n
spare_07_nor0	B	framing_seen_n
spare_07_nor0	Y	framing_seen
spare_07_nor1	A	framing_event_n
spare_07_nor1	B	framing_seen
spare_07_nor1	Y	framing_count
u_core.u_counters.event_q\[4\]$_SDFF_PP0_	D	framing_count
spare_07_flop0	SE	net4896
spare_07_flop0	SI	_00755_
u_loop.g_status\[0\].g_used.hold\[3\]$_DFF_P_	SI	framing_seen_n

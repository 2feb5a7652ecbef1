# Metal-only change of release 2.2, mapped by hand onto spare group spare_09_0 (plan, section
# Metal-only change of release 2.2). Each row joins one pin to one net, which takes the pin off its tie or its old
# net. Nets named eco2_* are new. Every other net is release 2.1's, with the function that scripts/eco2_scope.py
# checks it for, in terms of release 2.1's registers (their names without the "$_DFF*" suffix). No net of 2.1 that
# the change touches has wires above M5. A row whose function is "left without a load" joins nothing and names the
# one driver whose logic the change leaves dead.
instance	pin	net	function
spare_09_0_10	A	_034587_	u_ctrl.u_timebase.phase[0] & u_ctrl.u_timebase.phase[1]
spare_09_0_10	B	_078033_	&u_ctrl.u_timebase.u_frame.frame[6:0]
spare_09_0_10	Y	eco2_timebase_mark	new
spare_09_0_0	CLK	clock_leaf_157_clock	clock leaf
spare_09_0_0	D	eco2_armed_next	register u_ctrl.u_record_engine.command_armed
spare_09_0_0	QN	eco2_armed_n	new
spare_09_0_2	A	eco2_armed_n	new
spare_09_0_2	Y	eco2_armed	new
spare_09_0_12	A1	_040885_	u_ctrl.u_record_engine.command_pending
spare_09_0_12	A2	eco2_timebase_mark	new
spare_09_0_12	B1	_040885_	u_ctrl.u_record_engine.command_pending
spare_09_0_12	B2	eco2_armed	new
spare_09_0_12	Y	eco2_armed_next	new
spare_09_0_14	A1	eco2_armed	new
spare_09_0_14	A2	eco2_timebase_mark	new
spare_09_0_14	A3	_040885_	u_ctrl.u_record_engine.command_pending
spare_09_0_14	B1	_040887_	u_ctrl.u_record_engine.command_claimed
spare_09_0_14	Y	eco2_claim_hold	new
_145237_	B2	eco2_claim_hold	new
spare_09_0_4	A	_040885_	u_ctrl.u_record_engine.command_pending
spare_09_0_4	Y	eco2_pending_n	new
spare_09_0_17	A1	_039349_	part of the check stage's ONU comparison
spare_09_0_17	A2	_039351_	part of the check stage's ONU comparison
spare_09_0_17	A3	_039347_	part of the check stage's ONU comparison
spare_09_0_17	Y	eco2_onu_mismatch	new
spare_09_0_16	A1	eco2_onu_mismatch	new
spare_09_0_16	B1	_040890_	u_ctrl.u_record_engine.pick_stage_command
spare_09_0_16	C	eco2_pending_n	new
spare_09_0_16	Y	eco2_no_command_conflict	new
_120459_	B	eco2_no_command_conflict	new
_120458_	Y	_058316_	left without a load

# A buffer that no spare cell provides, on the sequencer's trigger output. The register's name carries the kind of
# flip-flop that synthesis chose, so it is found by the RTL's name.
set register [lindex [lmap inst [$block getInsts] { expr {[string match {u_sequencer.triggered$*} [$inst getName]] ? [$inst getName] : [continue]} }] 0]
set net [eco_pin_net $register Q]
eco_add sky130_fd_sc_hd__buf_2 eco_case_buffer $register
eco_connect eco_case_buffer A $net

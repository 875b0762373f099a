# A buffer that no spare cell provides, on the sequencer's trigger output
set net [eco_pin_net {u_sequencer.triggered$_DFFE_PP0P_} Q]
eco_add sky130_fd_sc_hd__buf_2 eco_case_buffer {u_sequencer.triggered$_DFFE_PP0P_}
eco_connect eco_case_buffer A $net

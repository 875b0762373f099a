# The sequencer's triggered flag loses its asynchronous clear
/sky130_fd_sc_hd__dfrtp_1 \\u_sequencer\.triggered\$_DFFE_PP0P_ /,/);/ {
  s/sky130_fd_sc_hd__dfrtp_1/sky130_fd_sc_hd__dfxtp_1/
  s/\.Q(trigger_out),/.Q(trigger_out)/
  /\.RESET_B(/d
}

# AUTOMATIC RE-ARM
# CONTROL bit 1 (REARM) as a metal-only change of the release 1.1 top, from the spare cells of cluster 6 in the
# logic column, beside the sequencer's strobe logic and the ring node's read holding register. The sequencer is
# made to see a write of ARM in the cycle after a firing while REARM is set: its write strobe and its copy of data
# bit 0 become
#   write = control_write | (rearm & triggered)
#   data0 = data0 | ~control_write
# so that a write to CONTROL in that cycle still decides. Without either, the sequencer ignores data0 as before.
# The anonymous nets are those of the 1.1 database, each checked against its driving cell.

# NETS OF THE BASE
set control_write_n [eco_expect [eco_net _02217_] nand3_1]  ;# ~(cfg_write & address == CONTROL)
set address_a_n [eco_expect [eco_net _01064_] nand2_2]      ;# the two factors of address == CONTROL, inverted
set address_b_n [eco_expect [eco_net _01158_] nand3b_1]
set data0 [eco_expect [eco_net net4243] buf_6]              ;# cfg_data[0] where the sequencer reads it
set data1 [eco_expect [eco_net net9110] buf_8]              ;# cfg_data[1] beside the config registers
set read_data1 [eco_expect [eco_net _01473_] o211ai_1]      ;# read data bit 1 ahead of its buffer
set triggered [eco_pin_net {u_sequencer.triggered$_DFFE_PP0P_} Q]
set reset [eco_pin_net {u_sequencer.triggered$_DFFE_PP0P_} RESET_B]

# SEQUENCER STROBE
# The load of ~control_write (the inverter from which the sequencer's strobe and its copies come) moves to
# ~(control_write | rearm & triggered), and the sequencer's two loads of data bit 0 to data0 | ~control_write
set strobe_n [eco_new_net eco_sequencer_write_n]
eco_connect _04265_ A $strobe_n
set sequencer_data0 [eco_new_net eco_sequencer_data0]
foreach {cell pin} {_04264_ A2 _04266_ B} {
    if {[eco_pin_net $cell $pin] ne $data0} {
        error "$cell/$pin is not on [$data0 getName]"
    }
    eco_connect $cell $pin $sequencer_data0
}

set control_write [eco_new_net eco_control_write]
eco_connect spare_6_inv_2_10 A $control_write_n
eco_connect spare_6_inv_2_10 Y $control_write
set rearm [eco_new_net eco_rearm]
eco_connect spare_6_a21oi_1_6 A1 $rearm
eco_connect spare_6_a21oi_1_6 A2 $triggered
eco_connect spare_6_a21oi_1_6 B1 $control_write
eco_connect spare_6_a21oi_1_6 Y $strobe_n

set data0_n [eco_new_net eco_data0_n]
eco_connect spare_6_inv_2_11 A $data0
eco_connect spare_6_inv_2_11 Y $data0_n
eco_connect spare_6_nand2_1_2 A $control_write
eco_connect spare_6_nand2_1_2 B $data0_n
eco_connect spare_6_nand2_1_2 Y $sequencer_data0

# REARM REGISTER
# Loaded by every write to CONTROL and cleared by the clk domain's reset, as the sequencer is. The spare flip-flop
# is clocked by the tree already and is not on a scan chain.
set rearm_next [eco_new_net eco_rearm_next]
eco_connect spare_6_mux2_1_9 S $control_write
eco_connect spare_6_mux2_1_9 A0 $rearm
eco_connect spare_6_mux2_1_9 A1 $data1
eco_connect spare_6_mux2_1_9 X $rearm_next
eco_connect spare_6_dfrtp_1_0 RESET_B $reset
eco_connect spare_6_dfrtp_1_0 D $rearm_next
eco_connect spare_6_dfrtp_1_0 Q $rearm

# READ-BACK
# Bit 1 of the read data at address CONTROL is REARM; every other address reads as before
set control_address [eco_new_net eco_control_address]
set read_data1_new [eco_new_net eco_read_data1]
eco_connect spare_6_nor2_1_4 A $address_a_n
eco_connect spare_6_nor2_1_4 B $address_b_n
eco_connect spare_6_nor2_1_4 Y $control_address
eco_connect spare_6_a21o_1_8 A1 $rearm
eco_connect spare_6_a21o_1_8 A2 $control_address
eco_connect spare_6_a21o_1_8 B1 $read_data1
eco_connect spare_6_a21o_1_8 X $read_data1_new
eco_connect rebuffer4891 A $read_data1_new

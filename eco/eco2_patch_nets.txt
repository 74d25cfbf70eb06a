# Ports of eco/eco2_patch.v on the release 1.3 routed netlist: a net by name,
# the net on a pin, or a spare flop that takes a new register
not_local_write net _00950_
address[2] pin u_apb.address[2]$_DFFE_PP_/Q
address[3] pin u_apb.address[3]$_DFFE_PP_/Q
address[4] pin u_apb.address[4]$_DFFE_PP_/Q
address[5] pin u_apb.address[5]$_DFFE_PP_/Q
not_index5 net _32364_
write_data_1 pin u_apb.write_data[1]$_DFFE_PP_/Q
no_ack_arrived net _01046_
irq_status pin u_apb.irq_status$_DFFE_PP0P_/Q
irq_enable pin u_apb.irq_enable$_DFFE_PP1P_/Q
irq_old pin u_apb.apb_irq$_DFF_PP0_/D
prdata_1_old pin u_apb.apb_prdata[1]$_DFF_PP0_/D
state_0 pin u_apb.state[0]$_DFFE_PP0P_/Q
write pin u_apb.write$_DFFE_PP_/Q
local_read net _00805_
irq_no_ack_status flop u_apb.irq_no_ack_status
irq_no_ack_enable flop u_apb.irq_no_ack_enable
irq_next pin u_apb.apb_irq$_DFF_PP0_/D
prdata_1_next pin u_apb.apb_prdata[1]$_DFF_PP0_/D
irq_no_ack_status_next flop u_apb.irq_no_ack_status
irq_no_ack_enable_next flop u_apb.irq_no_ack_enable
count_old[0] pin u_apb.no_ack_count[0]$_DFFE_PP0P_/D
count_next[0] pin u_apb.no_ack_count[0]$_DFFE_PP0P_/D
count_old[1] pin u_apb.no_ack_count[1]$_DFFE_PP0P_/D
count_next[1] pin u_apb.no_ack_count[1]$_DFFE_PP0P_/D
count_old[2] pin u_apb.no_ack_count[2]$_DFFE_PP0P_/D
count_next[2] pin u_apb.no_ack_count[2]$_DFFE_PP0P_/D
count_old[3] pin u_apb.no_ack_count[3]$_DFFE_PP0P_/D
count_next[3] pin u_apb.no_ack_count[3]$_DFFE_PP0P_/D
count_old[4] pin u_apb.no_ack_count[4]$_DFFE_PP0P_/D
count_next[4] pin u_apb.no_ack_count[4]$_DFFE_PP0P_/D
count_old[5] pin u_apb.no_ack_count[5]$_DFFE_PP0P_/D
count_next[5] pin u_apb.no_ack_count[5]$_DFFE_PP0P_/D
count_old[6] pin u_apb.no_ack_count[6]$_DFFE_PP0P_/D
count_next[6] pin u_apb.no_ack_count[6]$_DFFE_PP0P_/D
count_old[7] pin u_apb.no_ack_count[7]$_DFFE_PP0P_/D
count_next[7] pin u_apb.no_ack_count[7]$_DFFE_PP0P_/D
count_old[8] pin u_apb.no_ack_count[8]$_DFFE_PP0P_/D
count_next[8] pin u_apb.no_ack_count[8]$_DFFE_PP0P_/D
count_old[9] pin u_apb.no_ack_count[9]$_DFFE_PP0P_/D
count_next[9] pin u_apb.no_ack_count[9]$_DFFE_PP0P_/D
count_old[10] pin u_apb.no_ack_count[10]$_DFFE_PP0P_/D
count_next[10] pin u_apb.no_ack_count[10]$_DFFE_PP0P_/D
count_old[11] pin u_apb.no_ack_count[11]$_DFFE_PP0P_/D
count_next[11] pin u_apb.no_ack_count[11]$_DFFE_PP0P_/D
count_old[12] pin u_apb.no_ack_count[12]$_DFFE_PP0P_/D
count_next[12] pin u_apb.no_ack_count[12]$_DFFE_PP0P_/D
count_old[13] pin u_apb.no_ack_count[13]$_DFFE_PP0P_/D
count_next[13] pin u_apb.no_ack_count[13]$_DFFE_PP0P_/D
count_old[14] pin u_apb.no_ack_count[14]$_DFFE_PP0P_/D
count_next[14] pin u_apb.no_ack_count[14]$_DFFE_PP0P_/D
count_old[15] pin u_apb.no_ack_count[15]$_DFFE_PP0P_/D
count_next[15] pin u_apb.no_ack_count[15]$_DFFE_PP0P_/D

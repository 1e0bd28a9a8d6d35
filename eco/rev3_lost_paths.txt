lost_count_0 setup u_slice0/u_asm/lost_count[8]$_SDFFE_PP0P_/QN u_regs/read_data_q[8]$_DFFE_PP_/D
lost_count_0 hold u_slice0/u_asm/lost_count[8]$_SDFFE_PP0P_/QN u_regs/read_data_q[8]$_DFFE_PP_/D
lost_count_1 setup u_slice1/u_asm/lost_count[8]$_SDFFE_PP0P_/QN u_regs/read_data_q[8]$_DFFE_PP_/D
lost_count_1 hold u_slice1/u_asm/lost_count[8]$_SDFFE_PP0P_/QN u_regs/read_data_q[8]$_DFFE_PP_/D
lost_count_2 setup u_slice2/u_asm/lost_count[8]$_SDFFE_PP0P_/QN u_regs/read_data_q[8]$_DFFE_PP_/D
lost_count_2 hold u_slice2/u_asm/lost_count[8]$_SDFFE_PP0P_/QN u_regs/read_data_q[8]$_DFFE_PP_/D
lost_count_3 setup u_slice3/u_asm/lost_count[8]$_SDFFE_PP0P_/QN u_regs/read_data_q[8]$_DFFE_PP_/D
lost_count_3 hold u_slice3/u_asm/lost_count[8]$_SDFFE_PP0P_/QN u_regs/read_data_q[8]$_DFFE_PP_/D

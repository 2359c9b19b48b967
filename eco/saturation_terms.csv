port,kind,object
ar_word[0],port,cfg_araddr[2]
ar_word[1],port,cfg_araddr[3]
ar_word[2],port,cfg_araddr[4]
ar_word[3],port,cfg_araddr[5]
ar_word[4],port,cfg_araddr[6]
ar_word[5],port,cfg_araddr[7]
ar_word[6],port,cfg_araddr[8]
ar_word[7],port,cfg_araddr[9]
ar_word[8],port,cfg_araddr[10]
ar_word[9],port,cfg_araddr[11]
arvalid,port,cfg_arvalid
arready,port_driver,cfg_arready
saturated[0],added,u_cfg_regs/saturated[0]$_SDFFE_PN0P_/Q
saturated[1],added,u_cfg_regs/saturated[1]$_SDFFE_PN0P_/Q
saturated[2],added,u_cfg_regs/saturated[2]$_SDFFE_PN0P_/Q
saturated[3],added,u_cfg_regs/saturated[3]$_SDFFE_PN0P_/Q
saturated[4],added,u_cfg_regs/saturated[4]$_SDFFE_PN0P_/Q
saturated[5],added,u_cfg_regs/saturated[5]$_SDFFE_PN0P_/Q
saturated[6],added,u_cfg_regs/saturated[6]$_SDFFE_PN0P_/Q
saturated[7],added,u_cfg_regs/saturated[7]$_SDFFE_PN0P_/Q
saturated[8],added,u_cfg_regs/saturated[8]$_SDFFE_PN0P_/Q
saturated[9],added,u_cfg_regs/saturated[9]$_SDFFE_PN0P_/Q
saturated[10],added,u_cfg_regs/saturated[10]$_SDFFE_PN0P_/Q
saturated[11],added,u_cfg_regs/saturated[11]$_SDFFE_PN0P_/Q
saturated[12],added,u_cfg_regs/saturated[12]$_SDFFE_PN0P_/Q
saturated[13],added,u_cfg_regs/saturated[13]$_SDFFE_PN0P_/Q
saturated[14],added,u_cfg_regs/saturated[14]$_SDFFE_PN0P_/Q
saturated[15],added,u_cfg_regs/saturated[15]$_SDFFE_PN0P_/Q
irq_status_saturated,added,u_cfg_regs/irq_status[5]$_SDFF_PN0_/Q
irq_enable_saturated,added,u_cfg_regs/irq_enable[5]$_DFFE_PN0P_/Q
rdata_next_old[0],pin,u_cfg_regs/cfg_rdata[0]$_SDFFE_PN0P_/D
rdata_next_old[1],pin,u_cfg_regs/cfg_rdata[1]$_SDFFE_PN0P_/D
rdata_next_old[2],pin,u_cfg_regs/cfg_rdata[2]$_SDFFE_PN0P_/D
rdata_next_old[3],pin,u_cfg_regs/cfg_rdata[3]$_SDFFE_PN0P_/D
rdata_next_old[4],pin,u_cfg_regs/cfg_rdata[4]$_SDFFE_PN0P_/D
rdata_next_old[5],pin,u_cfg_regs/cfg_rdata[5]$_SDFFE_PN0P_/D
rdata_next_old[6],pin,u_cfg_regs/cfg_rdata[6]$_SDFFE_PN0P_/D
rdata_next_old[7],pin,u_cfg_regs/cfg_rdata[7]$_SDFFE_PN0P_/D
rdata_next_old[8],pin,u_cfg_regs/cfg_rdata[8]$_SDFFE_PN0P_/D
rdata_next_old[9],pin,u_cfg_regs/cfg_rdata[9]$_SDFFE_PN0P_/D
rdata_next_old[10],pin,u_cfg_regs/cfg_rdata[10]$_SDFFE_PN0P_/D
rdata_next_old[11],pin,u_cfg_regs/cfg_rdata[11]$_SDFFE_PN0P_/D
rdata_next_old[12],pin,u_cfg_regs/cfg_rdata[12]$_SDFFE_PN0P_/D
rdata_next_old[13],pin,u_cfg_regs/cfg_rdata[13]$_SDFFE_PN0P_/D
rdata_next_old[14],pin,u_cfg_regs/cfg_rdata[14]$_SDFFE_PN0P_/D
rdata_next_old[15],pin,u_cfg_regs/cfg_rdata[15]$_SDFFE_PN0P_/D
irq_next_old,pin,u_cfg_regs/cfg_irq$_DFF_PN0_/D
rdata_next[0],drives,u_cfg_regs/cfg_rdata[0]$_SDFFE_PN0P_/D
rdata_next[1],drives,u_cfg_regs/cfg_rdata[1]$_SDFFE_PN0P_/D
rdata_next[2],drives,u_cfg_regs/cfg_rdata[2]$_SDFFE_PN0P_/D
rdata_next[3],drives,u_cfg_regs/cfg_rdata[3]$_SDFFE_PN0P_/D
rdata_next[4],drives,u_cfg_regs/cfg_rdata[4]$_SDFFE_PN0P_/D
rdata_next[5],drives,u_cfg_regs/cfg_rdata[5]$_SDFFE_PN0P_/D
rdata_next[6],drives,u_cfg_regs/cfg_rdata[6]$_SDFFE_PN0P_/D
rdata_next[7],drives,u_cfg_regs/cfg_rdata[7]$_SDFFE_PN0P_/D
rdata_next[8],drives,u_cfg_regs/cfg_rdata[8]$_SDFFE_PN0P_/D
rdata_next[9],drives,u_cfg_regs/cfg_rdata[9]$_SDFFE_PN0P_/D
rdata_next[10],drives,u_cfg_regs/cfg_rdata[10]$_SDFFE_PN0P_/D
rdata_next[11],drives,u_cfg_regs/cfg_rdata[11]$_SDFFE_PN0P_/D
rdata_next[12],drives,u_cfg_regs/cfg_rdata[12]$_SDFFE_PN0P_/D
rdata_next[13],drives,u_cfg_regs/cfg_rdata[13]$_SDFFE_PN0P_/D
rdata_next[14],drives,u_cfg_regs/cfg_rdata[14]$_SDFFE_PN0P_/D
rdata_next[15],drives,u_cfg_regs/cfg_rdata[15]$_SDFFE_PN0P_/D
irq_next,drives,u_cfg_regs/cfg_irq$_DFF_PN0_/D

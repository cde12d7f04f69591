# ------------------------------------------------------------------------------
# connections.txt
# Patch ports against the released database's pins
# ------------------------------------------------------------------------------
# Port, role and pin. 'net' reads the net on the pin, 'drive' moves the pin to
# the port's net, and the old next state of a moved D pin is read first.
# 'rename' gives each patch register its name in the patched RTL.

# Clock and reset
clk                    clock   -
reset                  reset   u_core_reset.second_stage$_DFF_P_/QN high

# Health and mask registers of each link
health_next[0]         net     u_health.health_masked[0]$_DFFE_PP_/D
health_next_eco[0]     drive   u_health.health_masked[0]$_DFFE_PP_/D
health_masked_n[0]     net     u_health.health_masked[0]$_DFFE_PP_/QN
mask_next[0]           net     u_health.mask_register[0]$_SDFF_PP1_/D
mask_next_eco[0]       drive   u_health.mask_register[0]$_SDFF_PP1_/D
judging_n[0]           net     u_health.gen_link[0].judging$_SDFF_PP0_/QN
lock_n[0]              net     gen_link[0].u_receiver.u_lock_sync.second_stage$_DFF_P_/QN
health_next[1]         net     u_health.health_masked[1]$_DFFE_PP_/D
health_next_eco[1]     drive   u_health.health_masked[1]$_DFFE_PP_/D
health_masked_n[1]     net     u_health.health_masked[1]$_DFFE_PP_/QN
mask_next[1]           net     u_health.mask_register[1]$_SDFF_PP1_/D
mask_next_eco[1]       drive   u_health.mask_register[1]$_SDFF_PP1_/D
judging_n[1]           net     u_health.gen_link[1].judging$_SDFF_PP0_/QN
lock_n[1]              net     gen_link[1].u_receiver.u_lock_sync.second_stage$_DFF_P_/QN
health_next[2]         net     u_health.health_masked[2]$_DFFE_PP_/D
health_next_eco[2]     drive   u_health.health_masked[2]$_DFFE_PP_/D
health_masked_n[2]     net     u_health.health_masked[2]$_DFFE_PP_/QN
mask_next[2]           net     u_health.mask_register[2]$_SDFF_PP1_/D
mask_next_eco[2]       drive   u_health.mask_register[2]$_SDFF_PP1_/D
judging_n[2]           net     u_health.gen_link[2].judging$_SDFF_PP0_/QN
lock_n[2]              net     gen_link[2].u_receiver.u_lock_sync.second_stage$_DFF_P_/QN
health_next[3]         net     u_health.health_masked[3]$_DFFE_PP_/D
health_next_eco[3]     drive   u_health.health_masked[3]$_DFFE_PP_/D
health_masked_n[3]     net     u_health.health_masked[3]$_DFFE_PP_/QN
mask_next[3]           net     u_health.mask_register[3]$_SDFF_PP1_/D
mask_next_eco[3]       drive   u_health.mask_register[3]$_SDFF_PP1_/D
judging_n[3]           net     u_health.gen_link[3].judging$_SDFF_PP0_/QN
lock_n[3]              net     gen_link[3].u_receiver.u_lock_sync.second_stage$_DFF_P_/QN
link_in_reset_n        net     u_link_reset_sync.second_stage$_DFF_P_/QN

# Response bits 15:8
response_next[8]       net     u_config.cfg_rsp_data[8]$_DFFE_PP_/D
response_next_eco[8]   drive   u_config.cfg_rsp_data[8]$_DFFE_PP_/D
response_next[9]       net     u_config.cfg_rsp_data[9]$_DFFE_PP_/D
response_next_eco[9]   drive   u_config.cfg_rsp_data[9]$_DFFE_PP_/D
response_next[10]      net     u_config.cfg_rsp_data[10]$_DFFE_PP_/D
response_next_eco[10]  drive   u_config.cfg_rsp_data[10]$_DFFE_PP_/D
response_next[11]      net     u_config.cfg_rsp_data[11]$_DFFE_PP_/D
response_next_eco[11]  drive   u_config.cfg_rsp_data[11]$_DFFE_PP_/D
response_next[12]      net     u_config.cfg_rsp_data[12]$_DFFE_PP_/D
response_next_eco[12]  drive   u_config.cfg_rsp_data[12]$_DFFE_PP_/D
response_next[13]      net     u_config.cfg_rsp_data[13]$_DFFE_PP_/D
response_next_eco[13]  drive   u_config.cfg_rsp_data[13]$_DFFE_PP_/D
response_next[14]      net     u_config.cfg_rsp_data[14]$_DFFE_PP_/D
response_next_eco[14]  drive   u_config.cfg_rsp_data[14]$_DFFE_PP_/D
response_next[15]      net     u_config.cfg_rsp_data[15]$_DFFE_PP_/D
response_next_eco[15]  drive   u_config.cfg_rsp_data[15]$_DFFE_PP_/D

# Request registers
executing_n            net     u_config.executing$_DFFE_PP_/QN
opcode_n[0]            net     u_config.opcode[0]$_DFFE_PP_/QN
opcode_n[1]            net     u_config.opcode[1]$_DFFE_PP_/QN
address_n[0]           net     u_config.address[0]$_DFFE_PP_/QN
address_n[1]           net     u_config.address[1]$_DFFE_PP_/QN
address_n[2]           net     u_config.address[2]$_DFFE_PP_/QN
address_n[3]           net     u_config.address[3]$_DFFE_PP_/QN
address_n[4]           net     u_config.address[4]$_DFFE_PP_/QN
address_n[5]           net     u_config.address[5]$_DFFE_PP_/QN
address_n[6]           net     u_config.address[6]$_DFFE_PP_/QN
address_n[7]           net     u_config.address[7]$_DFFE_PP_/QN
address_n[8]           net     u_config.address[8]$_DFFE_PP_/QN
address_n[9]           net     u_config.address[9]$_DFFE_PP_/QN
address_n[10]          net     u_config.address[10]$_DFFE_PP_/QN
address_n[11]          net     u_config.address[11]$_DFFE_PP_/QN
address_n[12]          net     u_config.address[12]$_DFFE_PP_/QN
address_n[13]          net     u_config.address[13]$_DFFE_PP_/QN
address_n[14]          net     u_config.address[14]$_DFFE_PP_/QN
address_n[15]          net     u_config.address[15]$_DFFE_PP_/QN
write_data_n[12]       net     u_config.write_data[12]$_DFFE_PP_/QN
write_data_n[13]       net     u_config.write_data[13]$_DFFE_PP_/QN
write_data_n[14]       net     u_config.write_data[14]$_DFFE_PP_/QN
write_data_n[15]       net     u_config.write_data[15]$_DFFE_PP_/QN

# Registers of the patch
release_hold           rename  u_config.release_hold $_DFFE_PP_
clean_windows          rename  u_health.clean_windows $_SDFFE_PP0P_

# ------------------------------------------------------------------------------
# connections.txt
# ECO 2 patch ports on the derivative's database
# ------------------------------------------------------------------------------
# port                 role   database pin                                  carries (register or cone)

# Health mask registers, through the inverters beside them
health_masked[0]       net    _082577_/Y                                    # u_health.health_masked[0], QN through an inverter
health_masked[1]       net    _081542_/Y                                    # u_health.health_masked[1], QN through an inverter
health_masked[2]       net    _081543_/Y                                    # u_health.health_masked[2], QN through an inverter
health_masked[3]       net    _080629_/Y                                    # u_health.health_masked[3], QN through an inverter

# Write data 15:12 and the write decode of DESKEW_FLAGS
write_data_n[0]        net    u_config.write_data[12]$_DFFE_PP_/QN          # u_config.write_data[12], inverted
write_data_n[1]        net    u_config.write_data[13]$_DFFE_PP_/QN          # u_config.write_data[13], inverted
write_data_n[2]        net    u_config.write_data[14]$_DFFE_PP_/QN          # u_config.write_data[14], inverted
write_data_n[3]        net    u_config.write_data[15]$_DFFE_PP_/QN          # u_config.write_data[15], inverted
write_flags_n          net    _116570_/Y                                    # !write_flags, B3 of the late, overflow and left flags' gates

# Core reset, inverted, on two leaves of its buffer tree
reset_n_south          net    rebuffer1587/Y                                # !u_core_reset.reset through rebuffer5959
reset_n_north          net    rebuffer1596/Y                                # !u_core_reset.reset through rebuffer1588

# Request register bits for the read decode
executing              net    rebuffer543/Y                                 # u_config.executing, QN through an inverter and a buffer
global_hit             net    _098335_/Y                                    # address[15:4] == 0
address_2              net    rebuffer2000/Y                                # u_config.address[2], QN through an inverter and a buffer
address_3              net    rebuffer2001/Y                                # u_config.address[3], QN through an inverter and a buffer
opcode_0_n             net    u_config.opcode[0]$_DFFE_PP_/QN               # u_config.opcode[0], inverted
opcode_1_n             net    u_config.opcode[1]$_DFFE_PP_/QN               # u_config.opcode[1], inverted
address_0_n            net    u_config.address[0]$_DFFE_PP_/QN              # u_config.address[0], inverted
address_1_n            net    u_config.address[1]$_DFFE_PP_/QN              # u_config.address[1], inverted

# Response register, bits 15:12: its next state is read, and its D pins move
# to the patch
response_next[0]       net    u_config.cfg_rsp_data[12]$_DFFE_PP_/D         # next state of cfg_rsp_data[12]
response_next[1]       net    u_config.cfg_rsp_data[13]$_DFFE_PP_/D         # next state of cfg_rsp_data[13]
response_next[2]       net    u_config.cfg_rsp_data[14]$_DFFE_PP_/D         # next state of cfg_rsp_data[14]
response_next[3]       net    u_config.cfg_rsp_data[15]$_DFFE_PP_/D         # next state of cfg_rsp_data[15]
response_data[0]       drive  u_config.cfg_rsp_data[12]$_DFFE_PP_/D
response_data[1]       drive  u_config.cfg_rsp_data[13]$_DFFE_PP_/D
response_data[2]       drive  u_config.cfg_rsp_data[14]$_DFFE_PP_/D
response_data[3]       drive  u_config.cfg_rsp_data[15]$_DFFE_PP_/D

# Ungated clk_core leaves and scan enable leaves beside the clusters
clock_south            net    u_reader.fresh[3]$_SDFF_PP0_/CLK             # clknet_leaf_17, a leaf of clk_core
clock_north            net    u_health.gen_link[1].counted$_DFF_P_/CLK      # clknet_leaf_22, a leaf of clk_core
scan_enable_south      net    u_reader.fresh[3]$_SDFF_PP0_/SE              # a leaf of the scan_en tree
scan_enable_north      net    u_health.gen_link[1].counted$_DFF_P_/SE       # a leaf of the scan_en tree

# Core chains: each old last flop now drives the new flops, and the last new
# flop takes over the chain's output buffer
chain_tail[0]          net    u_health.window_corrected[20]$_DFFE_PP_/QN    # last flop of chain 0
chain_tail[1]          net    u_config.threshold_corrected[59]$_DFFE_PP_/QN # last flop of chain 1
chain_tail[2]          net    u_health.gen_link[3].total[95]$_DFFE_PP_/QN   # last flop of chain 2
chain_out[0]           drive  load_slew3906/A
chain_out[1]           drive  load_slew3907/A
chain_out[2]           drive  load_slew3908/A

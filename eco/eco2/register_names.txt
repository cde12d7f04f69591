# ------------------------------------------------------------------------------
# register_names.txt
# Spare flops of ECO 2 and the RTL registers they hold
# ------------------------------------------------------------------------------
# spare flop            register of the synthesized netlist

spare_19_SDFHx1_0       u_config.health_flags[0]$_DFF_P_
spare_19_SDFHx1_1       u_config.health_flags[1]$_DFF_P_
spare_20_SDFHx1_0       u_config.health_flags[2]$_DFF_P_
spare_20_SDFHx1_1       u_config.health_flags[3]$_DFF_P_

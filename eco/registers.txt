# Registers that the weight patch adds or whose next state it changes

# Weight register, the descriptors' codes and the soft-symbol units' job
# codes (new)
u_cfg_registers.channel_weight[*]$*
u_iw_writer.desc_weight[*]$*
g_decoder[*].u_dec_core.u_ss.weight[*]$*

# Extrinsic row assembly and row write data: bits 11:0 take the weighted
# values of the two newest symbols
g_decoder[*].u_dec_core.u_ss.assembly[0]$*
g_decoder[*].u_dec_core.u_ss.assembly[1]$*
g_decoder[*].u_dec_core.u_ss.assembly[2]$*
g_decoder[*].u_dec_core.u_ss.assembly[3]$*
g_decoder[*].u_dec_core.u_ss.assembly[4]$*
g_decoder[*].u_dec_core.u_ss.assembly[5]$*
g_decoder[*].u_dec_core.u_ss.assembly[6]$*
g_decoder[*].u_dec_core.u_ss.assembly[7]$*
g_decoder[*].u_dec_core.u_ss.assembly[8]$*
g_decoder[*].u_dec_core.u_ss.assembly[9]$*
g_decoder[*].u_dec_core.u_ss.assembly[10]$*
g_decoder[*].u_dec_core.u_ss.assembly[11]$*
g_decoder[*].u_dec_core.u_ss.write_data[0]$*
g_decoder[*].u_dec_core.u_ss.write_data[1]$*
g_decoder[*].u_dec_core.u_ss.write_data[2]$*
g_decoder[*].u_dec_core.u_ss.write_data[3]$*
g_decoder[*].u_dec_core.u_ss.write_data[4]$*
g_decoder[*].u_dec_core.u_ss.write_data[5]$*
g_decoder[*].u_dec_core.u_ss.write_data[6]$*
g_decoder[*].u_dec_core.u_ss.write_data[7]$*
g_decoder[*].u_dec_core.u_ss.write_data[8]$*
g_decoder[*].u_dec_core.u_ss.write_data[9]$*
g_decoder[*].u_dec_core.u_ss.write_data[10]$*
g_decoder[*].u_dec_core.u_ss.write_data[11]$*

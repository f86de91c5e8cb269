u_reg_table.background[*]
u_reg_table.error_q
u_reg_table.table_refused_flag
u_reg_table.read_data_q[0]
u_reg_table.read_data_q[1]
u_reg_table.read_data_q[2]
u_reg_table.read_data_q[3]
u_reg_table.read_data_q[4]
u_reg_table.read_data_q[5]
u_reg_table.read_data_q[6]
u_reg_table.read_data_q[7]
u_reg_table.read_data_q[12]
g_normalizer[*].u_normalizer.voxel[*]

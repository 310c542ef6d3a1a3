# Ports of the slice's cone and the pins of the 1.4 layout that they meet

# The reserved bit, true, after its inverter at the intake register
input  reserved     net_at  hold4569/A

# The length bits' QN outputs at the intake register
input  length_n[0]   net_at  u_intake.completion_data[16]$_DFF_P_/QN
input  length_n[1]   net_at  u_intake.completion_data[17]$_DFF_P_/QN
input  length_n[2]   net_at  u_intake.completion_data[18]$_DFF_P_/QN
input  length_n[3]   net_at  u_intake.completion_data[19]$_DFF_P_/QN
input  length_n[4]   net_at  u_intake.completion_data[20]$_DFF_P_/QN
input  length_n[5]   net_at  u_intake.completion_data[21]$_DFF_P_/QN
input  length_n[6]   net_at  u_intake.completion_data[22]$_DFF_P_/QN
input  length_n[7]   net_at  u_intake.completion_data[23]$_DFF_P_/QN
input  length_n[8]   net_at  u_intake.completion_data[24]$_DFF_P_/QN
input  length_n[9]   net_at  u_intake.completion_data[25]$_DFF_P_/QN
input  length_n[10]  net_at  u_intake.completion_data[26]$_DFF_P_/QN
input  length_n[11]  net_at  u_intake.completion_data[27]$_DFF_P_/QN
input  length_n[12]  net_at  u_intake.completion_data[28]$_DFF_P_/QN
input  length_n[13]  net_at  u_intake.completion_data[29]$_DFF_P_/QN

# The hold buffer in front of m1_status[3] takes the malformed flag
output malformed    loads   hold4569/A

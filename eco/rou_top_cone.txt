# Ports of the top's cone and the pins of the 1.4 layout that they meet

# Core reset released, buffered, as last_valid's D pin has it
input  rst_n                net_at  u_control.u_regs.last_valid$_SDFFE_PP0P_/D

# The old enable of LAST_ERROR's three clock gates (reset or an error event), and no error event
input  reset_or_error       net_at  clockgate$_30/ENA
input  no_error             net_at  _41532_/Y

# Register port decodes of the 1.4 netlist: write to CTRL, captured write, and the address bytes at zero
input  write_ctrl           net_at  _49352_/Y
input  captured_write       net_at  _41384_/Y
input  address_high_zero    net_at  _41785_/Y
input  address_middle_zero  net_at  _41783_/Y
input  address_low_zero     net_at  _49349_/Y
input  address_n[0]         net_at  u_control.u_cfg_target.address[0]$_DFFE_PP_/QN
input  address_n[1]         net_at  u_control.u_cfg_target.address[1]$_DFFE_PP_/QN
input  address_n[2]         net_at  u_control.u_cfg_target.address[2]$_DFFE_PP_/QN
input  address_n[3]         net_at  u_control.u_cfg_target.address[3]$_DFFE_PP_/QN
input  address_n[4]         net_at  u_control.u_cfg_target.address[4]$_DFFE_PP_/QN
input  address_n[5]         net_at  u_control.u_cfg_target.address[5]$_DFFE_PP_/QN
input  address_n[6]         net_at  u_control.u_cfg_target.address[6]$_DFFE_PP_/QN
input  address_n[7]         net_at  u_control.u_cfg_target.address[7]$_DFFE_PP_/QN
input  write_data_1_n       net_at  u_control.u_cfg_target.write_data[1]$_DFFE_PP_/QN
input  write_data_31_n      net_at  u_control.u_cfg_target.write_data[31]$_DFFE_PP_/QN

# LAST_ERROR's valid flop, and the old D net of read data bit 1
input  valid_n              net_at  u_control.u_regs.last_valid$_SDFFE_PP0P_/QN
input  read_next_1          net_at  u_control.u_cfg_target.read_data[1]$_DFFE_PP_/D

# ERROR_HOLD and last_cleared are spare flops under the register block's branch gate
flop   error_hold    gate  u_control.u_regs.u_branch_gate.u_icg
flop   last_cleared  gate  u_control.u_regs.u_branch_gate.u_icg
input  hold_n               flop    error_hold QN
output hold_next            flop    error_hold D
input  cleared_n            flop    last_cleared QN
output cleared_next         flop    last_cleared D

# LAST_ERROR's clock gates, which synthesis inferred (two for the tag bits, one for valid and cause), and the
# valid flop's input of read data bit 31, in the product term that selects address 0x0024
output enable_last          loads   clockgate$_28/ENA clockgate$_29/ENA clockgate$_30/ENA
output valid_bit_n          loads   _50079_/C2
output read_d_1             loads   u_control.u_cfg_target.read_data[1]$_DFFE_PP_/D

# expect: without a library cell
0,/ INVx1_ASAP7_75t_R /s// INVx1_NO_SUCH_CELL /

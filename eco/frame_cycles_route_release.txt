u_command_issue/g_bus\[0\].data_q\[22\]$_DFF_P_/SI
u_weight_store/g_copy\[2\].data_q\[175\]$_DFF_P_/SE

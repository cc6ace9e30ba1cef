group,root,registers,min_ps,max_ps,skew_ps,insertion_limit_ps,skew_limit_ps,verdict
core_clk,core_clk,129386,439.3,489.1,49.8,595.0,100.0,pass
region_0,u_clock_control.g_region[0].u_region.u_gate.u_icg,12360,454.6,483.6,29.0,,,
region_1,u_clock_control.g_region[1].u_region.u_gate.u_icg,12360,455.0,484.0,29.0,,,
region_2,u_clock_control.g_region[2].u_region.u_gate.u_icg,12360,449.4,478.4,29.0,,,
region_3,u_clock_control.g_region[3].u_region.u_gate.u_icg,12360,445.6,474.7,29.1,,,
region_4,u_clock_control.g_region[4].u_region.u_gate.u_icg,12360,447.8,476.8,29.0,,,
region_5,u_clock_control.g_region[5].u_region.u_gate.u_icg,12360,443.9,472.8,29.0,,,
region_6,u_clock_control.g_region[6].u_region.u_gate.u_icg,12360,444.3,474.4,30.1,,,
region_7,u_clock_control.g_region[7].u_region.u_gate.u_icg,12360,442.0,477.0,35.0,,,
region_8,u_clock_control.g_region[8].u_region.u_gate.u_icg,2222,454.9,472.8,17.9,,,
region_9,u_clock_control.g_region[9].u_region.u_gate.u_icg,2221,456.7,472.9,16.2,,,
region_10,u_clock_control.g_region[10].u_region.u_gate.u_icg,2222,458.4,474.5,16.1,,,
region_11,u_clock_control.g_region[11].u_region.u_gate.u_icg,2222,443.8,466.4,22.6,,,
region_12,u_clock_control.g_region[12].u_region.u_gate.u_icg,2222,450.2,463.9,13.8,,,
region_13,u_clock_control.g_region[13].u_region.u_gate.u_icg,2222,450.2,468.3,18.0,,,
region_14,u_clock_control.g_region[14].u_region.u_gate.u_icg,2222,449.6,463.6,14.0,,,
region_15,u_clock_control.g_region[15].u_region.u_gate.u_icg,2222,446.3,467.1,20.8,,,
region_16,u_clock_control.g_region[16].u_region.u_gate.u_icg,5148,453.4,489.1,35.7,,,
region_17,u_clock_control.g_region[17].u_region.u_gate.u_icg,4663,456.6,467.6,11.1,,,
always_on,core_clk,2920,439.3,470.9,31.7,,,
pcs_rx_clk_0,pcs_rx_clk_0,1190,153.5,161.3,7.9,350.0,80.0,pass
pcs_rx_clk_1,pcs_rx_clk_1,1190,153.3,161.2,7.9,350.0,80.0,pass
pcs_rx_clk_2,pcs_rx_clk_2,1190,153.3,161.1,7.9,350.0,80.0,pass
pcs_rx_clk_3,pcs_rx_clk_3,1190,153.9,161.7,7.9,350.0,80.0,pass
pcs_rx_clk_4,pcs_rx_clk_4,1190,153.7,161.6,7.9,350.0,80.0,pass
pcs_rx_clk_5,pcs_rx_clk_5,1190,153.9,161.8,7.9,350.0,80.0,pass
pcs_rx_clk_6,pcs_rx_clk_6,1190,154.6,162.4,7.9,350.0,80.0,pass
pcs_rx_clk_7,pcs_rx_clk_7,1190,155.2,163.0,7.9,350.0,80.0,pass
pcs_tx_clk_0,pcs_tx_clk_0,150,121.7,128.8,7.2,350.0,80.0,pass
pcs_tx_clk_1,pcs_tx_clk_1,150,121.8,129.0,7.2,350.0,80.0,pass
pcs_tx_clk_2,pcs_tx_clk_2,150,121.8,128.9,7.2,350.0,80.0,pass
pcs_tx_clk_3,pcs_tx_clk_3,150,121.9,129.0,7.2,350.0,80.0,pass
pcs_tx_clk_4,pcs_tx_clk_4,150,122.1,129.3,7.2,350.0,80.0,pass
pcs_tx_clk_5,pcs_tx_clk_5,150,122.3,129.4,7.2,350.0,80.0,pass
pcs_tx_clk_6,pcs_tx_clk_6,150,122.3,129.4,7.2,350.0,80.0,pass
pcs_tx_clk_7,pcs_tx_clk_7,150,122.9,130.1,7.2,350.0,80.0,pass

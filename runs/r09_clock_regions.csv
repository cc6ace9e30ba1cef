group,root,registers,min_ps,max_ps,skew_ps,insertion_limit_ps,skew_limit_ps,verdict
core_clk,core_clk,129386,454.2,508.2,54.0,595.0,100.0,pass
region_0,u_clock_control.g_region[0].u_region.u_gate.u_icg,12360,464.9,502.9,38.0,,,
region_1,u_clock_control.g_region[1].u_region.u_gate.u_icg,12360,459.1,500.5,41.4,,,
region_2,u_clock_control.g_region[2].u_region.u_gate.u_icg,12360,463.4,492.3,29.0,,,
region_3,u_clock_control.g_region[3].u_region.u_gate.u_icg,12360,460.8,497.0,36.1,,,
region_4,u_clock_control.g_region[4].u_region.u_gate.u_icg,12360,470.2,503.2,33.0,,,
region_5,u_clock_control.g_region[5].u_region.u_gate.u_icg,12360,460.9,501.3,40.3,,,
region_6,u_clock_control.g_region[6].u_region.u_gate.u_icg,12360,467.1,508.2,41.1,,,
region_7,u_clock_control.g_region[7].u_region.u_gate.u_icg,12360,457.9,486.9,29.0,,,
region_8,u_clock_control.g_region[8].u_region.u_gate.u_icg,2222,470.1,488.9,18.9,,,
region_9,u_clock_control.g_region[9].u_region.u_gate.u_icg,2221,468.7,480.4,11.7,,,
region_10,u_clock_control.g_region[10].u_region.u_gate.u_icg,2222,459.5,475.8,16.3,,,
region_11,u_clock_control.g_region[11].u_region.u_gate.u_icg,2222,462.9,488.5,25.6,,,
region_12,u_clock_control.g_region[12].u_region.u_gate.u_icg,2222,475.0,489.9,15.0,,,
region_13,u_clock_control.g_region[13].u_region.u_gate.u_icg,2222,472.4,488.8,16.5,,,
region_14,u_clock_control.g_region[14].u_region.u_gate.u_icg,2222,455.0,474.1,19.1,,,
region_15,u_clock_control.g_region[15].u_region.u_gate.u_icg,2222,467.7,482.4,14.7,,,
region_16,u_clock_control.g_region[16].u_region.u_gate.u_icg,5148,461.1,485.1,24.0,,,
region_17,u_clock_control.g_region[17].u_region.u_gate.u_icg,4663,474.1,485.3,11.2,,,
always_on,core_clk,2920,454.2,496.8,42.6,,,
pcs_rx_clk_0,pcs_rx_clk_0,1190,153.1,161.0,7.9,350.0,80.0,pass
pcs_rx_clk_1,pcs_rx_clk_1,1190,153.3,161.1,7.9,350.0,80.0,pass
pcs_rx_clk_2,pcs_rx_clk_2,1190,153.2,161.1,7.9,350.0,80.0,pass
pcs_rx_clk_3,pcs_rx_clk_3,1190,153.9,161.7,7.9,350.0,80.0,pass
pcs_rx_clk_4,pcs_rx_clk_4,1190,153.9,161.7,7.9,350.0,80.0,pass
pcs_rx_clk_5,pcs_rx_clk_5,1190,153.9,161.8,7.9,350.0,80.0,pass
pcs_rx_clk_6,pcs_rx_clk_6,1190,154.0,161.9,7.9,350.0,80.0,pass
pcs_rx_clk_7,pcs_rx_clk_7,1190,154.4,162.2,7.9,350.0,80.0,pass
pcs_tx_clk_0,pcs_tx_clk_0,150,121.8,129.0,7.2,350.0,80.0,pass
pcs_tx_clk_1,pcs_tx_clk_1,150,121.7,128.9,7.2,350.0,80.0,pass
pcs_tx_clk_2,pcs_tx_clk_2,150,121.6,128.8,7.2,350.0,80.0,pass
pcs_tx_clk_3,pcs_tx_clk_3,150,122.2,129.4,7.2,350.0,80.0,pass
pcs_tx_clk_4,pcs_tx_clk_4,150,121.9,129.1,7.2,350.0,80.0,pass
pcs_tx_clk_5,pcs_tx_clk_5,150,122.0,129.1,7.2,350.0,80.0,pass
pcs_tx_clk_6,pcs_tx_clk_6,150,122.0,129.2,7.2,350.0,80.0,pass
pcs_tx_clk_7,pcs_tx_clk_7,150,122.4,129.6,7.2,350.0,80.0,pass

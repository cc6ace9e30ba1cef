+incdir+tb/common
+incdir+tb/port
rtl/afwd_pkg.sv
-y rtl/port
-y rtl/common
+libext+.sv
tb/common/afwd_ref_pkg.sv
tb/common/afwd_peer.sv
tb/port/port_clock_region.sv
tb/port/port_sprayer.sv
tb/port/port_crossbar.sv
tb/port/port_transit.sv
tb/port/port_config_master.sv
tb/port/port_tx_watch.sv
tb/port/port_control_watch.sv
tb/port/port_wake_meter.sv
tb/port/port_start_watch.sv
tb/port/afwd_port_tb.sv

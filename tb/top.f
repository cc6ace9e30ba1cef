+incdir+tb/common
+incdir+tb/top
tb/common/afwd_ref_pkg.sv
tb/common/afwd_peer.sv
tb/top/afwd_host_source.sv
tb/top/afwd_host_sink.sv
tb/top/afwd_apb_master.sv
tb/top/afwd_tx_watch.sv
tb/top/afwd_top_tb.sv

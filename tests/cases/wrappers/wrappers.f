--timescale 1ps/1ps
rtl/macros/ICGx1_ASAP7_75t_R.sv
rtl/macros/AO22x2_ASAP7_75t_R.sv
rtl/macros/fakeram7_128x64.sv
rtl/macros/fakeregfile_128x64.sv
rtl/common/afwd_clock_gate.sv
rtl/common/afwd_clock_mux.sv
rtl/common/afwd_sync.sv
rtl/common/afwd_reset_sync.sv
rtl/mem/afwd_weight_ram.sv
rtl/mem/afwd_transit_ram.sv
tests/cases/wrappers/wrappers_tb.sv

# Testbenches in Verilator and in the four-state simulator

.PHONY: bench bench-port bench-top
bench: bench-port bench-top

bench-port:
	@SIM="$(SIM)" scripts/bench.sh designs/afwd_port.json $(BUILD)/bench/afwd_port

bench-top:
	@SIM="$(SIM)" scripts/bench.sh designs/afwd_top.json $(BUILD)/bench/afwd_top

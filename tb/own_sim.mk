# Scan flush and outputs after reset

OWN_SIM := $(BUILD)/own_sim
SCAN_FLUSH := python3 scripts/scan_flush.py
SCAN_FLUSH_THREADS ?= 4

# port chains
SCAN_PORT_NETLIST ?= $(BUILD)/afwd_port/final/afwd_port.v
SCAN_PORT_REPORT ?= $(BUILD)/afwd_port/reports/scan_chains.rpt

# top chains, from the final netlist once it exists, else from a netlist of the layout after the clock tree
# The placed layout cannot shift: the inferred clock gates keep their test enable tied low until the clock tree stage
# joins it to scan_en.
SCAN_TOP_FINAL := $(BUILD)/afwd_top/final/afwd_top.v
SCAN_TOP_LAYOUT ?= $(BUILD)/afwd_top/cts/afwd_top.odb
SCAN_TOP_NETLIST ?= $(if $(wildcard $(SCAN_TOP_FINAL)),$(SCAN_TOP_FINAL),$(OWN_SIM)/afwd_top/afwd_top_cts.v)
SCAN_TOP_REPORT ?= $(BUILD)/afwd_top/reports/scan_chains.rpt
SCAN_TOP_SIMULATOR ?= four-state

.PHONY: scan-flush scan-flush-port scan-flush-top scan-flush-bad
scan-flush: scan-flush-port scan-flush-top

# The port is flushed in the four-state simulator and again in Verilator.
scan-flush-port:
	@echo "scan flush: afwd_port from $(SCAN_PORT_NETLIST)"
	@SIM="$(SIM)" $(SCAN_FLUSH) --level afwd_port --simulator four-state --netlist $(SCAN_PORT_NETLIST) \
	  --report $(SCAN_PORT_REPORT) --out $(OWN_SIM)/scan_port
	@VERILATOR="$(VERILATOR)" $(SCAN_FLUSH) --level afwd_port --simulator verilator --netlist $(SCAN_PORT_NETLIST) \
	  --report $(SCAN_PORT_REPORT) --threads $(SCAN_FLUSH_THREADS) --out $(OWN_SIM)/scan_port_verilator

$(OWN_SIM)/afwd_top/afwd_top_cts.v: $(SCAN_TOP_LAYOUT) scripts/scan_flush.tcl
	@mkdir -p $(@D)
	@echo "scan flush: netlist of $(SCAN_TOP_LAYOUT)"
	@FLOW_HOME=$(FLOW_HOME) SCAN_FLUSH_LAYOUT=$(SCAN_TOP_LAYOUT) SCAN_FLUSH_NETLIST=$@ \
	  SCAN_FLUSH_PORT_LEF=$(BUILD)/afwd_port/abstract/afwd_port.lef $(PNR) scripts/scan_flush.tcl > $(@D)/netlist.log 2>&1 \
	  || { tail -20 $(@D)/netlist.log; echo "scan flush: no netlist of $(SCAN_TOP_LAYOUT)"; rm -f $@; exit 1; }

# Every port copy runs the port netlist, so the ports' 32 chains are shifted through the top's pins too.
scan-flush-top: $(SCAN_TOP_NETLIST)
	@echo "scan flush: afwd_top from $(SCAN_TOP_NETLIST) with $(SCAN_PORT_NETLIST) in each port"
	@SIM="$(SIM)" VERILATOR="$(VERILATOR)" $(SCAN_FLUSH) --level afwd_top --simulator $(SCAN_TOP_SIMULATOR) \
	  --netlist $(SCAN_TOP_NETLIST) --report $(SCAN_TOP_REPORT) --port-netlist $(SCAN_PORT_NETLIST) \
	  --port-report $(SCAN_PORT_REPORT) --threads $(SCAN_FLUSH_THREADS) --out $(OWN_SIM)/scan_top

# Swap the first two links of port chain 1, which must come out one flop short, and then drop scan_en during a
# good flush, which the bench's check must stop.
scan-flush-bad:
	@mkdir -p $(OWN_SIM)/scan_bad
	@length=$$(awk '$$1 == "chain" && $$2 == 1 { print $$4 }' $(SCAN_PORT_REPORT)); \
	first=$$(awk '$$1 == "chain" && $$2 == 1 { print $$6 }' $(SCAN_PORT_REPORT) | tr -d '\\'); \
	[ -n "$$length" ] && [ -n "$$first" ] || { echo "scan flush bad: no chain 1 in $(SCAN_PORT_REPORT)"; exit 1; }; \
	FIRST_FLOP="\\$$first" awk -f tests/cases/scan/swap_links.awk $(SCAN_PORT_NETLIST) $(SCAN_PORT_NETLIST) \
	  > $(OWN_SIM)/scan_bad/afwd_port.v || { echo "scan flush bad: no broken netlist"; exit 1; }; \
	expected="chain 1: length $$((length - 1)) differs from the report ($$length)"; \
	echo "scan flush bad: expecting \"$$expected\""; \
	SIM="$(SIM)" $(SCAN_FLUSH) --level afwd_port --simulator four-state --netlist $(OWN_SIM)/scan_bad/afwd_port.v \
	  --report $(SCAN_PORT_REPORT) --out $(OWN_SIM)/scan_bad > $(OWN_SIM)/scan_bad/flush.log 2>&1; \
	status=$$?; grep -v 'cycle [0-9]' $(OWN_SIM)/scan_bad/flush.log; \
	if [ $$status -eq 1 ] && grep -qF "scan flush: $$expected" $(OWN_SIM)/scan_bad/flush.log; then \
	  echo "scan flush bad: the broken chain was caught"; \
	else \
	  echo "scan flush bad: FAIL, exit code $$status without the expected message"; exit 1; \
	fi
	@echo "scan flush bad: scan_en dropped at cycle 100 of the port's flush"
	@SIM="$(SIM)" $(SCAN_FLUSH) --level afwd_port --simulator four-state --netlist $(SCAN_PORT_NETLIST) \
	  --report $(SCAN_PORT_REPORT) --scan-en-low-at 100 --out $(OWN_SIM)/scan_bad_enable \
	  > $(OWN_SIM)/scan_bad/enable.log 2>&1; \
	status=$$?; grep -v 'cycle [0-9]' $(OWN_SIM)/scan_bad/enable.log | tail -5; \
	if [ $$status -ne 0 ] && grep -qF "scan_en is not high at the shift edge" $(OWN_SIM)/scan_bad/enable.log; then \
	  echo "scan flush bad: the low scan enable was caught"; \
	else \
	  echo "scan flush bad: FAIL, exit code $$status without the scan enable message"; exit 1; \
	fi

# outputs after reset, in the four-state simulator
RESET_PORT_FILES = $(PORT_SOURCES) $(MODEL_RTL) tb/reset/afwd_port_reset_tb.sv
RESET_TOP_FILES = $(TOP_SOURCES) $(MODEL_RTL) tb/reset/afwd_top_reset_tb.sv

# $(call reset_bench,NAME,TOP,FILES)
define reset_bench
	@mkdir -p $(OWN_SIM)/reset
	@echo "x after reset: $(2) in the four-state simulator"
	@$(SIM) $(3) --top $(2) > $(OWN_SIM)/reset/$(1).log 2>&1; status=$$?; \
	grep '^x after reset' $(OWN_SIM)/reset/$(1).log; \
	[ $$status -eq 0 ] && grep -qx 'x after reset: PASS' $(OWN_SIM)/reset/$(1).log \
	  || { grep -v '^x after reset' $(OWN_SIM)/reset/$(1).log | tail -5; echo "x after reset: $(2) failed, see $(OWN_SIM)/reset/$(1).log"; exit 1; }
endef

.PHONY: x-after-reset x-after-reset-port x-after-reset-top x-after-reset-bad
x-after-reset: x-after-reset-port x-after-reset-top

x-after-reset-port:
	$(call reset_bench,port,afwd_port_reset_tb,$(RESET_PORT_FILES))

x-after-reset-top:
	$(call reset_bench,top,afwd_top_reset_tb,$(RESET_TOP_FILES))

# A copy of the receive skid without the reset of rxo_class, which must be reported unknown.
x-after-reset-bad:
	@mkdir -p $(OWN_SIM)/reset_bad
	@sed -f tests/cases/reset/unreset_rxo_class.sed rtl/port/afwd_port_rx_skid.sv > $(OWN_SIM)/reset_bad/afwd_port_rx_skid.sv
	@if cmp -s rtl/port/afwd_port_rx_skid.sv $(OWN_SIM)/reset_bad/afwd_port_rx_skid.sv; then \
	  echo "x after reset bad: the reset of rxo_class was not found"; exit 1; fi
	@echo "x after reset bad: afwd_port with rxo_class left without reset"
	@$(SIM) $(filter-out rtl/port/afwd_port_rx_skid.sv,$(RESET_PORT_FILES)) $(OWN_SIM)/reset_bad/afwd_port_rx_skid.sv \
	  --top afwd_port_reset_tb > $(OWN_SIM)/reset_bad/port.log 2>&1; status=$$?; \
	grep '^x after reset' $(OWN_SIM)/reset_bad/port.log; \
	if [ $$status -ne 0 ] && grep -q '^x after reset: rxo_class is unknown' $(OWN_SIM)/reset_bad/port.log; then \
	  echo "x after reset bad: the missing reset was caught"; \
	else \
	  echo "x after reset bad: FAIL, exit code $$status without the expected message"; exit 1; \
	fi

# Checks after placement

# placed netlists
# $(call flow_netlist,LEVEL)
define flow_netlist
$(FLOW_ROOT)/$(1)/place/$(1).v: $(call flow_output,$(1),place) flow/netlist.tcl flow/kit.tcl
	@echo "netlist: $(1) from the placed database"
	@FLOW_LEVEL=$(1) FLOW_BUILD=$(FLOW_ROOT)/$(1) FLOW_PORT_VIEWS=$(FLOW_PORT_VIEWS) \
	  $(PNR) flow/netlist.tcl > $(FLOW_ROOT)/$(1)/place/netlist.log 2>&1 \
	  || { tail -20 $(FLOW_ROOT)/$(1)/place/netlist.log; echo "netlist: $(1) failed"; exit 1; }
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_netlist,$(level))))

# Equivalence of the placed port with its RTL
# Scan is held off by scan_en and test_mode, and scan_out, which the RTL ties low, is taken off both sides. No reset
# is named, so the proof covers every power-up state of the netlist. Layout keeps every register under its synthesis
# name, so the placed netlist is first compared with the synthesized one register by register.
PORT_CLOCKS := core_clk core_clk_aon pcs_rx_clk pcs_tx_clk
PORT_TEST_CONSTANTS := scan_en: 0$(comma) test_mode: 0
PORT_PLACED_NETLIST := $(FLOW_ROOT)/afwd_port/place/afwd_port.v
PORT_SWAPPED := $(FLOW_ROOT)/afwd_port/swapped

# bad copies: case name and the flops whose D nets are swapped
PORT_SWAP_CASES := queue:u_inj_queue.beat_q transmit:u_tx_fifo.pcs_tx_data control:u_credit.state_q

.PHONY: equiv-port equiv-port-bad
equiv-port: $(PORT_PLACED_NETLIST) $(BUILD)/lists/port.f $(BUILD)/afwd_port/synth/synth.v
	@echo "equiv-port: placed port against the RTL"
	$(call equivalence,afwd_port,afwd_port,$(BUILD)/lists/port.f,$(PORT_CLOCKS),,$(PORT_TEST_CONSTANTS),place/afwd_port.v,scan_out,synth/hints,equiv_place,synth/synth.v)
	@echo "equiv-port: passed"

# Each copy with the D nets of two flops swapped must end in a difference (exit 1) that names both flops. A proof or
# no answer fails this target, because it shows nothing about the swap. A copy in which a lockup latch drives a data
# pin must stop the check as a set-up fault (exit 5) before any comparison runs.
equiv-port-bad: SHELL := /bin/bash
equiv-port-bad: $(PORT_PLACED_NETLIST) $(BUILD)/lists/port.f $(BUILD)/afwd_port/synth/synth.v \
  tests/cases/flow/swap_nets.awk tests/cases/flow/lockup_reader.awk
	@mkdir -p $(PORT_SWAPPED)
	@for item in $(PORT_SWAP_CASES); do \
	  copy=$${item%%:*}; \
	  echo "equiv-port-bad: $$copy, two D nets swapped in $${item#*:}"; \
	  awk -v pattern=$${item#*:} -f tests/cases/flow/swap_nets.awk $(PORT_PLACED_NETLIST) $(PORT_PLACED_NETLIST) \
	    > $(PORT_SWAPPED)/$$copy.v 2> $(PORT_SWAPPED)/$$copy.swap || { cat $(PORT_SWAPPED)/$$copy.swap; exit 1; }; \
	  cat $(PORT_SWAPPED)/$$copy.swap; \
	  start=$$(date +%s); \
	  ( $(subst @,,$(call equivalence,afwd_port,afwd_port,$(BUILD)/lists/port.f,$(PORT_CLOCKS),,$(PORT_TEST_CONSTANTS),swapped/$$copy.v,scan_out,synth/hints,equiv_swapped_$$copy,synth/synth.v)) ) \
	    > $(PORT_SWAPPED)/$$copy.out 2>&1; \
	  status=$$?; \
	  cat $(PORT_SWAPPED)/$$copy.out; \
	  if [ $$status -eq 0 ]; then echo "equiv-port-bad: $$copy: the check passed a netlist with two nets swapped"; exit 1; fi; \
	  if [ $$status -ne 1 ]; then echo "equiv-port-bad: $$copy: the check gave no answer (exit $$status), not a difference"; exit 1; fi; \
	  flops=$$(sed -n 's/^swap_nets.awk: flops //p' $(PORT_SWAPPED)/$$copy.swap); \
	  set -f; \
	  for flop in $$flops; do \
	    grep -qF "$$flop:" $(PORT_SWAPPED)/$$copy.out \
	      || { echo "equiv-port-bad: $$copy: the difference does not name $$flop"; exit 1; }; \
	  done; \
	  set +f; \
	  echo "equiv-port-bad: $$copy: difference found in $$(( $$(date +%s) - start )) s"; \
	done
	@echo "equiv-port-bad: lockup, a lockup latch read by a data pin"
	@awk -f tests/cases/flow/lockup_reader.awk $(PORT_PLACED_NETLIST) $(PORT_PLACED_NETLIST) > $(PORT_SWAPPED)/lockup.v
	@( $(subst @,,$(call equivalence,afwd_port,afwd_port,$(BUILD)/lists/port.f,$(PORT_CLOCKS),,$(PORT_TEST_CONSTANTS),swapped/lockup.v,scan_out,synth/hints,equiv_swapped_lockup,synth/synth.v)) ) \
	  > $(PORT_SWAPPED)/lockup.out 2>&1; \
	status=$$?; \
	cat $(PORT_SWAPPED)/lockup.out; \
	if [ $$status -ne 5 ]; then echo "equiv-port-bad: lockup: the check ended with exit $$status, not as a set-up fault"; exit 1; fi; \
	grep -q 'not only scan inputs' $(PORT_SWAPPED)/lockup.out \
	  || { echo "equiv-port-bad: lockup: the check did not name the latch"; exit 1; }
	@echo "equiv-port-bad: every bad copy was caught"

# Flow check of a placed level
CHECK_WORK := $(FLOW_ROOT)/ci_work/flow_check
CHECK_CASES := tests/cases/flow
CHECK_STAGE_LOGS = $(foreach stage,$(FLOW_STAGES),$(FLOW_ROOT)/$(1)/$(stage)/$(stage).log)

.PHONY: flow-check-port flow-check-top flow-check-bad
flow-check-port: flow-afwd_port
	@OPENROAD="$(OPENROAD)" FLOW_ROOT=$(FLOW_ROOT) FLOW_PORT_VIEWS=$(FLOW_PORT_VIEWS) scripts/check_flow.sh afwd_port

flow-check-top: flow-afwd_top
	@OPENROAD="$(OPENROAD)" FLOW_ROOT=$(FLOW_ROOT) FLOW_PORT_VIEWS=$(FLOW_PORT_VIEWS) scripts/check_flow.sh afwd_top

# a flow check that must fail on a bad input and name each fault
# $(call flow_check_must_fail,CASE,LEVEL,SETTINGS,MESSAGES)
# MESSAGES are separated by semicolons.
define flow_check_must_fail
	@echo "flow-check-bad: $(1)"
	@$(3) OPENROAD="$(OPENROAD)" FLOW_ROOT=$(FLOW_ROOT) FLOW_PORT_VIEWS=$(FLOW_PORT_VIEWS) \
	  scripts/check_flow.sh $(2) > $(CHECK_WORK)/$(1).out 2>&1; status=$$?; \
	grep -E 'FAIL|passed|failed' $(CHECK_WORK)/$(1).out; \
	if [ $$status -eq 0 ]; then echo "flow-check-bad: $(1) passed the check"; exit 1; fi; \
	IFS=';' read -ra messages <<< "$(4)"; \
	for message in "$${messages[@]}"; do \
	  grep -qF -- "$$message" $(CHECK_WORK)/$(1).out \
	    || { echo "flow-check-bad: $(1) did not fail with '$$message'"; exit 1; }; \
	done
endef

# The check must fail on each bad input under tests/cases/flow: timing setup reports with unconstrained endpoints,
# missing delays and unclocked registers, constraints that name a missing port, stage logs with such a warning and
# with a failed check_placement, a DEF with two cells on one spot, a DEF with open VDD pins, a top DEF with a macro
# outside the die, two macros overlapping and one off the grid, and a missing report.
flow-check-bad: SHELL := /bin/bash
flow-check-bad: flow-afwd_port flow-afwd_top $(wildcard $(CHECK_CASES)/*)
	@mkdir -p $(CHECK_WORK)
	@awk -v fault=not_found -f $(CHECK_CASES)/stage_log.awk $(FLOW_ROOT)/afwd_port/place/place.log \
	  > $(CHECK_WORK)/place_not_found.log
	@awk -v fault=placement -f $(CHECK_CASES)/stage_log.awk $(FLOW_ROOT)/afwd_port/place/place.log \
	  > $(CHECK_WORK)/place_overlap.log
	@awk -f $(CHECK_CASES)/cell_overlap.awk $(FLOW_ROOT)/afwd_port/place/afwd_port.def > $(CHECK_WORK)/cell_overlap.def
	@awk -f $(CHECK_CASES)/supply_open.awk $(FLOW_ROOT)/afwd_port/place/afwd_port.def > $(CHECK_WORK)/supply_open.def
	@awk -f $(CHECK_CASES)/macro_moves.awk $(FLOW_ROOT)/afwd_top/place/afwd_top.def > $(CHECK_WORK)/macro_moves.def
	@rm -f $(CHECK_WORK)/missing.rpt
	$(call flow_check_must_fail,unconstrained,afwd_port,CHECK_SETUP_REPORT=$(CHECK_CASES)/check_setup_unconstrained.rpt,unconstrained endpoints: There are 3 unconstrained endpoints;missing delays: There are 3 input ports missing set_input_delay)
	$(call flow_check_must_fail,unclocked,afwd_port,CHECK_SETUP_REPORT=$(CHECK_CASES)/check_setup_unclocked.rpt,unclocked registers: There are 3 unclocked register/latch pins)
	$(call flow_check_must_fail,missing_port,afwd_port,CHECK_SDC=$(CHECK_CASES)/missing_port.sdc,constraint matches nothing in $(CHECK_CASES)/missing_port.sdc: [WARNING STA-0366] port 'core_reset_n' not found.)
	$(call flow_check_must_fail,log_not_found,afwd_port,CHECK_LOGS="$(filter-out %/place.log,$(call CHECK_STAGE_LOGS,afwd_port)) $(CHECK_WORK)/place_not_found.log",constraint matches nothing in $(CHECK_WORK)/place_not_found.log)
	$(call flow_check_must_fail,log_placement,afwd_port,CHECK_LOGS="$(filter-out %/place.log,$(call CHECK_STAGE_LOGS,afwd_port)) $(CHECK_WORK)/place_overlap.log",check_placement failed in $(CHECK_WORK)/place_overlap.log)
	$(call flow_check_must_fail,cell_overlap,afwd_port,CHECK_DEF=$(CHECK_WORK)/cell_overlap.def,check_placement failed: DPL-0033)
	$(call flow_check_must_fail,supply_open,afwd_port,CHECK_DEF=$(CHECK_WORK)/supply_open.def,supply pins are unconnected)
	$(call flow_check_must_fail,macro_moves,afwd_top,CHECK_DEF=$(CHECK_WORK)/macro_moves.def,macro u_port0 lies outside the core;macros u_transit0.u_bank0.u_ram_high and u_transit0.u_bank0.u_ram_low overlap;macro u_sprayer.u_weight_ram.u_ram is off the grid)
	$(call flow_check_must_fail,missing_report,afwd_port,CHECK_SETUP_REPORT=$(CHECK_WORK)/missing.rpt,missing.rpt is missing)
	@echo "flow-check-bad: every bad input failed as it should"

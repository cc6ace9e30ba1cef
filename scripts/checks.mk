# Own layout checks of both levels

OWN_CHECKS := $(BUILD)/own_checks
OWN_CASES := tests/cases/own_checks
OWN_BAD := $(OWN_CHECKS)/bad
OWN_THREADS ?= 3
OWN_PYTHON ?= python3
OWN_PNR = $(subst -threads $(PNR_THREADS),-threads $(OWN_THREADS),$(PNR))
own_comma := ,

# layouts, views and sign-off runs
PORT_FINAL ?= $(BUILD)/afwd_port/final
TOP_FINAL ?= $(BUILD)/afwd_top/final
PORT_DEF ?= $(PORT_FINAL)/final.def
TOP_DEF ?= $(TOP_FINAL)/final.def
PORT_SYNTH_NETLIST ?= $(BUILD)/afwd_port/synth/synth.v
PORT_FLOORPLAN_REPORT ?= $(BUILD)/afwd_port/reports/floorplan.rpt
PORT_LEF ?= $(BUILD)/afwd_port/abstract/afwd_port.lef
PORT_SIGNOFF ?= $(BUILD)/signoff/afwd_port
TOP_SIGNOFF ?= $(BUILD)/signoff/afwd_top

# flat timing inputs
FLAT_TOP_NETLIST ?= $(TOP_FINAL)/afwd_top.v
FLAT_TOP_SPEF ?= $(TOP_FINAL)/afwd_top.spef
FLAT_PORT_NETLIST ?= $(PORT_FINAL)/afwd_port.v
FLAT_PORT_SPEF ?= $(PORT_FINAL)/afwd_port.spef
FLAT_CORNERS ?= SS TT FF
FLAT_MODES ?= func shift
FLAT_OUT ?= $(OWN_CHECKS)/flat_timing
CLOCK_OUT ?= $(OWN_CHECKS)/clock_insertion

# one session of the flat design, a command that exits as the script does
# $(call flat_session,SCRIPT,MODE,CORNER,SDC,OUT,LOG,EXTRA_SETTINGS)
flat_session = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_PORT_NETLIST=$(FLAT_PORT_NETLIST) FLAT_PORT_SPEF=$(FLAT_PORT_SPEF) FLOW_HOME=$(FLOW_HOME) \
  FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_SDC=$(4) FLAT_OUT=$(5) $(7) $(OWN_PNR) scripts/$(1).tcl > $(6) 2>&1

# print a session's figures, and name a stop that the script did not report
# $(call session_result,NAME,LOG)
session_result = grep '^$(1):' $(2); \
  if [ $$status -ne 0 ] && ! grep -q '^$(1): FAIL' $(2); then \
    tail -5 $(2); echo "$(1): FAIL, the session stopped (exit $$status)"; fi

# a check that must fail on a bad input with a given message
# $(call must_fail,TARGET,COMMAND,MESSAGE)
define must_fail
	@echo "$(1): bad input"
	@output=$$( $(2) 2>&1 ); status=$$?; grep -E '^[a-z_]+: ' <<< "$$output"; \
	if [ $$status -eq 0 ]; then echo "$(1): the check passed a bad input"; exit 1; fi; \
	grep -qF -- "$(3)" <<< "$$output" || { echo "$(1): the check did not fail with '$(3)'"; exit 1; }; \
	echo "$(1): failed as it should"
endef

.PHONY: own-checks own-checks-bad
.PHONY: flat-timing flat-timing-bad clock-insertion clock-insertion-bad slvt-share slvt-share-bad
.PHONY: port-utilization port-utilization-bad top-channels top-channels-bad ir-drop-levels ir-drop-levels-bad

OWN_CHECK_TARGETS := flat-timing clock-insertion slvt-share port-utilization top-channels ir-drop-levels

# Every check runs, and the misses are listed at the end.
own-checks: SHELL := /bin/bash
own-checks:
	@failed=""; \
	for target in $(OWN_CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: failed:$$failed"; exit 1; fi; \
	echo "own-checks: passed"

# The bad inputs run one at a time, because two flat sessions side by side would take twice the threads.
.NOTPARALLEL: own-checks-bad
own-checks-bad: $(addsuffix -bad,$(OWN_CHECK_TARGETS))
	@echo "own-checks-bad: every bad input failed as it should"

# flat timing
# Every mode and corner runs in a session of its own, and all of them run before the verdict.
flat-timing: SHELL := /bin/bash
flat-timing:
	@mkdir -p $(FLAT_OUT)
	@failed=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    log=$(FLAT_OUT)/$${mode}_$$corner.log; \
	    $(call flat_session,flat_timing,$$mode,$$corner,constraints/afwd_top.$$mode.sdc,$(FLAT_OUT),$$log); \
	    status=$$?; $(call session_result,flat_timing,$$log); \
	    [ $$status -eq 0 ] || failed=1; \
	  done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "flat-timing: failed"; exit 1; fi; \
	echo "flat-timing: passed"

# The bad input adds 700 ps of setup uncertainty to core_clk.
FLAT_BAD_SDC := $(OWN_CASES)/afwd_top.func_uncertain.sdc
FLAT_BAD_SESSION = $(call flat_session,flat_timing,func,SS,$(FLAT_BAD_SDC),$(OWN_BAD)/flat_timing,$(OWN_BAD)/flat_timing.log); \
  status=$$?; cat $(OWN_BAD)/flat_timing.log; exit $$status

flat-timing-bad: SHELL := /bin/bash
flat-timing-bad:
	@mkdir -p $(OWN_BAD)
	$(call must_fail,flat-timing-bad,$(FLAT_BAD_SESSION),flat_timing: FAIL$(own_comma) negative slack in func at SS)

# clock insertion and skew, from a flat session at the slow corner
clock-insertion: SHELL := /bin/bash
clock-insertion:
	@mkdir -p $(CLOCK_OUT)
	@log=$(CLOCK_OUT)/clock_insertion.log; \
	$(call flat_session,clock_insertion,func,SS,constraints/afwd_top.func.sdc,$(CLOCK_OUT),$$log,CLOCK_REPORT=$(CLOCK_OUT)/regions.csv); \
	status=$$?; $(call session_result,clock_insertion,$$log); exit $$status

# The bad input is the port's parasitics with a pcs_rx_clk root net 5000 times as resistive, in every copy.
CLOCK_BAD_SETTINGS = CLOCK_REPORT=$(OWN_BAD)/clock_insertion/regions.csv FLAT_PORT_SPEF=$(OWN_BAD)/port_resistive_clock.spef
CLOCK_BAD_SESSION = $(call flat_session,clock_insertion,func,SS,constraints/afwd_top.func.sdc,$(OWN_BAD)/clock_insertion,$(strip \
  $(OWN_BAD)/clock_insertion.log),$(CLOCK_BAD_SETTINGS)); status=$$?; cat $(OWN_BAD)/clock_insertion.log; exit $$status

clock-insertion-bad: SHELL := /bin/bash
clock-insertion-bad:
	@mkdir -p $(OWN_BAD)
	@awk -f $(OWN_CASES)/resistive_clock_root.awk $(FLAT_PORT_SPEF) > $(OWN_BAD)/port_resistive_clock.spef
	$(call must_fail,clock-insertion-bad,$(CLOCK_BAD_SESSION),pcs_rx_clk_0 insertion)

# SLVT share of each level and of the chip
slvt_share = $(OWN_PYTHON) scripts/cell_share.py vt --port-def $(1) --top-def $(2)

slvt-share:
	@$(call slvt_share,$(PORT_DEF),$(TOP_DEF))

# The bad input is the port with every RVT cell swapped to SLVT.
slvt-share-bad: SHELL := /bin/bash
slvt-share-bad:
	@mkdir -p $(OWN_BAD)
	@awk -f $(OWN_CASES)/swap_to_slvt.awk $(PORT_DEF) > $(OWN_BAD)/port_slvt.def
	$(call must_fail,slvt-share-bad,$(call slvt_share,$(OWN_BAD)/port_slvt.def,$(TOP_DEF)),slvt_share: FAIL$(own_comma) afwd_port has)

# port utilization and routing layers
port_utilization = $(OWN_PYTHON) scripts/cell_share.py utilization --netlist $(PORT_SYNTH_NETLIST) --final-def $(1) \
  --flow-report $(PORT_FLOORPLAN_REPORT) --top-layer M6 --lef $(KIT_LEFS)

port-utilization:
	@$(call port_utilization,$(PORT_DEF))

# The bad inputs are the port with one wire moved up to M7, and the port with twice as many sites in each row.
port-utilization-bad: SHELL := /bin/bash
port-utilization-bad:
	@mkdir -p $(OWN_BAD)
	@awk -f $(OWN_CASES)/wire_on_m7.awk $(PORT_DEF) > $(OWN_BAD)/port_m7.def
	@awk -f $(OWN_CASES)/wide_rows.awk $(PORT_DEF) > $(OWN_BAD)/port_wide_rows.def
	$(call must_fail,port-utilization-bad,$(call port_utilization,$(OWN_BAD)/port_m7.def),shapes on M7 above M6)
	$(call must_fail,port-utilization-bad,$(call port_utilization,$(OWN_BAD)/port_wide_rows.def),is not 58.0% within 1.0 point)

# channels between the top's macros and its routing layers
top_channels = $(OWN_PYTHON) scripts/top_channels.py $(1) --lef $(KIT_LEFS) $(MACRO_LEFS) $(PORT_LEF) && \
  $(OWN_PYTHON) scripts/cell_share.py layers $(1) --top-layer M7 --lef $(KIT_LEFS)

top-channels:
	@$(call top_channels,$(TOP_DEF))

# The bad input is the top with u_port2 moved 20 um north.
top-channels-bad: SHELL := /bin/bash
top-channels-bad:
	@mkdir -p $(OWN_BAD)
	@awk -f $(OWN_CASES)/port_moves_north.awk $(TOP_DEF) > $(OWN_BAD)/top_port_moved.def
	$(call must_fail,top-channels-bad,$(call top_channels,$(OWN_BAD)/top_port_moved.def),top_channels: FAIL$(own_comma) u_port1 to u_port2 is)

# IR drop of both levels added
ir_levels = $(OWN_PYTHON) scripts/ir_levels.py --port-run $(1) --top-run $(2)

ir-drop-levels:
	@$(call ir_levels,$(PORT_SIGNOFF),$(TOP_SIGNOFF))

# The bad input is a top run whose drop brings both rails over 3% of the supply.
ir-drop-levels-bad: SHELL := /bin/bash
ir-drop-levels-bad:
	$(call must_fail,ir-drop-levels-bad,$(call ir_levels,$(PORT_SIGNOFF),$(OWN_CASES)/top_run_over),ir_drop_levels: FAIL$(own_comma) VDD drops)

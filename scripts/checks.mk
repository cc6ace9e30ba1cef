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
# The flat design is timed against the hand-off constraints of its corner, whose port budgets are numbers counted
# from the top's own registers, as in the sign-off. The working constraints would count them from the mean arrival
# over every register, the ports' included, which lies 14 ps later at SS.
FLAT_SDC_DIR ?= $(HANDOFF)/afwd_top
# It reads both levels' netlists and each corner's parasitics as the sign-off runs exported and extracted them, so
# that it times the same wires as the sign-off. On run 14 the flow's own extraction read the top's stream inputs
# 0.9 ps later at SS, and the ports' hold 1.8 ps earlier at FF.
FLAT_SIGNOFF_INPUTS = FLAT_TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v FLAT_PORT_NETLIST=$(PORT_SIGNOFF)/layout/final.v \
  FLAT_TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$$corner.spef FLAT_PORT_SPEF=$(PORT_SIGNOFF)/parasitics/$$corner.spef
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
	    $(call flat_session,flat_timing,$$mode,$$corner,$(FLAT_SDC_DIR)/afwd_top.$$mode.$$corner.sdc,$(FLAT_OUT),$$log,$(strip \
	      $(FLAT_SIGNOFF_INPUTS))); \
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

# The second bad input holds scan_en low in shift, so the synchronizers' first stages keep their D paths.
FLAT_BAD_SHIFT_SDC := $(OWN_CASES)/afwd_top.shift_scan_en_low.sdc
FLAT_BAD_SHIFT_SESSION = $(call flat_session,flat_timing,shift,FF,$(FLAT_BAD_SHIFT_SDC),$(OWN_BAD)/flat_timing_shift,$(OWN_BAD)/flat_timing_shift.log); \
  status=$$?; cat $(OWN_BAD)/flat_timing_shift.log; exit $$status

flat-timing-bad: SHELL := /bin/bash
flat-timing-bad:
	@mkdir -p $(OWN_BAD)
	$(call must_fail,flat-timing-bad,$(FLAT_BAD_SESSION),flat_timing: FAIL$(own_comma) negative slack in func at SS)
	$(call must_fail,flat-timing-bad,$(FLAT_BAD_SHIFT_SESSION),scan enable is not held high in shift)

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

# tables of the clock trunk document, from the clock check at SS and FF and the top's database
# TRUNK_RUN names the run of the layouts, for the tables' titles. The check's own target and verdict stay as they are.
TRUNK_OUT ?= $(OWN_CHECKS)/clock_trunk
TRUNK_TABLES ?= doc/clock_trunk_tables.rst
TRUNK_PORT_VIEWS ?= $(FLOW_PORT_VIEWS)
TRUNK_RUN ?=

.PHONY: clock-trunk-tables
clock-trunk-tables: SHELL := /bin/bash
clock-trunk-tables:
	@[ -n "$(TRUNK_RUN)" ] || { echo "clock-trunk-tables: TRUNK_RUN must name the layouts' run"; exit 1; }
	@mkdir -p $(TRUNK_OUT) && rm -f $(TRUNK_OUT)/*.csv $(TRUNK_OUT)/layouts.sha256
	@sha256sum $(FLAT_TOP_NETLIST) $(FLAT_PORT_NETLIST) > $(TRUNK_OUT)/layouts.sha256
	@for corner in SS FF; do \
	  log=$(TRUNK_OUT)/clock_insertion_$$corner.log; \
	  $(call flat_session,clock_insertion,func,$$corner,constraints/afwd_top.func.sdc,$(TRUNK_OUT),$$log,$(strip \
	    CLOCK_REPORT=$(TRUNK_OUT)/regions_$$corner.csv CLOCK_TRUNK_REPORT=$(TRUNK_OUT)/trunk_$$corner.csv)); \
	  status=$$?; $(call session_result,clock_insertion,$$log); \
	  [ $$status -eq 0 ] || { echo "clock-trunk-tables: the clock check failed at $$corner"; exit 1; }; \
	done
	@log=$(TRUNK_OUT)/tables.log; \
	TRUNK_INPUTS=$(TRUNK_OUT) TRUNK_TABLES=$(TRUNK_TABLES) TRUNK_RUN="$(TRUNK_RUN)" FLOW_HOME=$(FLOW_HOME) \
	  FLOW_PORT_VIEWS=$(TRUNK_PORT_VIEWS) REGION_BUILD=$(patsubst %/,%,$(dir $(TOP_FINAL))) \
	  REGION_STAGE=$(notdir $(TOP_FINAL)) REGION_REPORT=$(TRUNK_OUT)/region_enables.csv \
	  $(OWN_PNR) scripts/clock_trunk_tables.tcl > $$log 2>&1; \
	status=$$?; grep -E '^(clock_trunk_tables|region enables):' $$log; \
	if [ $$status -ne 0 ]; then tail -5 $$log; echo "clock-trunk-tables: FAIL (exit $$status)"; exit 1; fi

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

# standard cells of the whole block as placed, the eight ports included
PORT_PLACED_DEF ?= $(BUILD)/afwd_port/place/afwd_port.def
TOP_PLACED_DEF ?= $(BUILD)/afwd_top/place/afwd_top.def
block_size = $(OWN_PYTHON) scripts/cell_share.py size --port-def $(1) --top-def $(2)

.PHONY: block-size block-size-bad
block-size:
	@$(call block_size,$(PORT_PLACED_DEF),$(TOP_PLACED_DEF))

# The bad input is the top with u_port7 placed as an SRAM.
block-size-bad: SHELL := /bin/bash
block-size-bad:
	@mkdir -p $(OWN_BAD)
	@awk -f $(OWN_CASES)/port_as_sram.awk $(TOP_PLACED_DEF) > $(OWN_BAD)/top_port_as_sram.def
	$(call must_fail,block-size-bad,$(call block_size,$(PORT_PLACED_DEF),$(OWN_BAD)/top_port_as_sram.def),afwd_port instances$(own_comma) not 8)

# IR drop of both levels added
ir_levels = $(OWN_PYTHON) scripts/ir_levels.py --port-run $(1) --top-run $(2)

ir-drop-levels:
	@$(call ir_levels,$(PORT_SIGNOFF),$(TOP_SIGNOFF))

# The bad input is a top run whose drop brings both rails over 3% of the supply.
ir-drop-levels-bad: SHELL := /bin/bash
ir-drop-levels-bad:
	$(call must_fail,ir-drop-levels-bad,$(call ir_levels,$(PORT_SIGNOFF),$(OWN_CASES)/top_run_over),ir_drop_levels: FAIL$(own_comma) VDD drops)

# hand-off constraints read back
# Each level, mode and corner is read in a fresh session from the hand-off folder, and its worst slacks and port
# slacks are compared with those of the working constraints, which the hand-off recorded on the final layout.
HANDOFF_CHECK_OUT ?= $(OWN_CHECKS)/handoff
HANDOFF_CHECK_LEVELS ?= afwd_port afwd_top
HANDOFF_CHECK_MODES ?= func shift
HANDOFF_CHECK_CORNERS ?= SS TT FF

# $(call handoff_session,LEVEL,MODE,CORNER,SDC,LOG)
handoff_session = HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_VIEWS=$(HANDOFF)/$(1) \
  HANDOFF_PORT_VIEWS=$(HANDOFF)/afwd_port HANDOFF_SDC=$(4) HANDOFF_REFERENCE=$(HANDOFF_REFERENCE)/$(1).$(2).$(3).reference \
  FLOW_HOME=$(FLOW_HOME) $(OWN_PNR) scripts/handoff_check.tcl > $(5) 2>&1

.PHONY: handoff-check handoff-check-bad
handoff-check: SHELL := /bin/bash
handoff-check:
	@mkdir -p $(HANDOFF_CHECK_OUT)
	@failed=0; \
	for level in $(HANDOFF_CHECK_LEVELS); do for mode in $(HANDOFF_CHECK_MODES); do for corner in $(HANDOFF_CHECK_CORNERS); do \
	  log=$(HANDOFF_CHECK_OUT)/$$level.$$mode.$$corner.log; \
	  $(call handoff_session,$$level,$$mode,$$corner,$(HANDOFF)/$$level/$$level.$$mode.$$corner.sdc,$$log); \
	  status=$$?; $(call session_result,handoff_check,$$log); \
	  [ $$status -eq 0 ] || failed=1; \
	done; done; done; \
	if [ $$failed -ne 0 ]; then echo "handoff-check: failed"; exit 1; fi; \
	echo "handoff-check: passed"

# The bad input is the port's functional constraints at SS with the core_clk period raised from 943 to 1043 ps.
HANDOFF_BAD_SDC := $(HANDOFF_CHECK_OUT)/bad/afwd_port.func.SS.sdc
HANDOFF_BAD_SESSION = $(call handoff_session,afwd_port,func,SS,$(HANDOFF_BAD_SDC),$(HANDOFF_CHECK_OUT)/bad/check.log); \
  status=$$?; cat $(HANDOFF_CHECK_OUT)/bad/check.log; exit $$status

handoff-check-bad: SHELL := /bin/bash
handoff-check-bad:
	@mkdir -p $(HANDOFF_CHECK_OUT)/bad
	@awk -f tests/cases/handoff/core_clk_period.awk $(HANDOFF)/afwd_port/afwd_port.func.SS.sdc > $(HANDOFF_BAD_SDC)
	$(call must_fail,handoff-check-bad,$(HANDOFF_BAD_SESSION),handoff_check: FAIL$(own_comma) afwd_port func at SS differs)

# the port's timing models against flat timing, a comparison that is reported and not judged
# Both sides read the top's hand-off constraints of the corner, so only the port's model and its netlist differ.
COMPARE_OUT ?= $(OWN_CHECKS)/port_views_compare
COMPARE_CORNERS ?= SS FF

.PHONY: port-views-compare
port-views-compare: SHELL := /bin/bash
port-views-compare:
	@mkdir -p $(COMPARE_OUT)
	@for corner in $(COMPARE_CORNERS); do \
	  role=$$(case $$corner in SS) echo slow;; TT) echo typical;; FF) echo fast;; esac); \
	  settings="COMPARE_CORNER=$$corner COMPARE_SDC=$(HANDOFF)/afwd_top/afwd_top.func.$$corner.sdc COMPARE_OUT=$(COMPARE_OUT)"; \
	  for side in views flat; do \
	    log=$(COMPARE_OUT)/$${side}_$$corner.log; \
	    env $$settings COMPARE_SIDE=$$side COMPARE_TOP_NETLIST=$(HANDOFF)/afwd_top/afwd_top.v \
	      COMPARE_TOP_SPEF=$(HANDOFF)/afwd_top/afwd_top.spef COMPARE_PORT_LIBRARY=$(HANDOFF)/afwd_port/afwd_port_$$role.lib \
	      FLAT_TOP_NETLIST=$(HANDOFF)/afwd_top/afwd_top.v FLAT_TOP_SPEF=$(HANDOFF)/afwd_top/afwd_top.spef \
	      FLAT_PORT_NETLIST=$(HANDOFF)/afwd_port/afwd_port.v FLAT_PORT_SPEF=$(HANDOFF)/afwd_port/afwd_port.spef \
	      FLOW_HOME=$(FLOW_HOME) $(OWN_PNR) scripts/port_views_compare.tcl > $$log 2>&1; \
	    status=$$?; $(call session_result,port_views_compare,$$log); \
	    [ $$status -eq 0 ] || exit 1; \
	  done; \
	done

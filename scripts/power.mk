# Idle power check

POWER_DIR               := $(BUILD)/own_power
POWER_LIMIT_PCT         ?= 15
POWER_MIN_ANNOTATED_PCT ?= 95
POWER_THREADS           ?= 4
POWER_MEMORY_KB         ?= 14000000

# routed netlists and their parasitics
POWER_PORT_NETLIST ?= $(BUILD)/afwd_port/final/afwd_port.v
POWER_PORT_SPEF    ?= $(BUILD)/afwd_port/final/afwd_port.spef
POWER_TOP_NETLIST  ?= $(BUILD)/afwd_top/final/afwd_top.v
POWER_TOP_SPEF     ?= $(BUILD)/afwd_top/final/afwd_top.spef
POWER_TOP_SPEF_ALT ?= $(BUILD)/signoff/afwd_top/parasitics/TT.spef
POWER_PORTS        ?= u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6 u_port7

# typical corner, as in the sign-off's power check
POWER_LIBS := $(foreach vt,$(KIT_VTS), \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz)
POWER_SRAM_LIBS   := $(KIT_LIB_DIR)/fakeram7_128x64.lib $(KIT_LIB_DIR)/fakeregfile_128x64.lib
POWER_SRAM_MODELS := rtl/macros/fakeram7_128x64.sv rtl/macros/fakeregfile_128x64.sv
POWER_BENCH       := $(wildcard tb/common/* tb/power/*) scripts/idle_power_sim.sh
POWER_STA         := sta -no_splash -no_init -exit

.PHONY: idle-power-port idle-power-top idle-power-bad

# cell models
$(POWER_DIR)/models/cells.v: scripts/idle_power_models.sh
	@mkdir -p $(@D)
	@scripts/idle_power_models.sh $@ $(POWER_LIBS)

# port windows
# Full load is the middle 6,000 cycles of the workload, between the first and the fourth progress line.
$(POWER_DIR)/afwd_port/sim/windows.done: $(POWER_PORT_NETLIST) $(POWER_DIR)/models/cells.v $(POWER_BENCH) \
  $(wildcard tb/port/*) designs/afwd_port.json
	@MODELS=$(POWER_DIR)/models/cells.v THREADS=$(POWER_THREADS) \
	  FULL_ARGS=+test=workload FULL_FROM="workload: peer sent" FULL_TO="workload: peer sent" FULL_TO_COUNT=4 \
	  IDLE_ARGS=+test=idle IDLE_FROM="FIGURE idle_start_ns" IDLE_TO="FIGURE idle_end_ns" \
	  scripts/idle_power_sim.sh designs/afwd_port.json $(@D) $(POWER_PORT_NETLIST)
	@touch $@

# top windows
# Both windows come from the workload run: the loaded window it measures, then its idle links with gating on.
# The top and the port are hierarchical blocks. The port is verilated once for its eight copies, because the flat
# build of the whole netlist ran out of memory. The top is verilated apart from the testbench, because Verilator
# 5.046 stopped on the two together with an internal error (AstVarRef not under function, at a task call of the
# testbench). On run 10's layouts the build took 1,407 s at 4 threads and at most 7.1 GB, so it gets an hour.
$(POWER_DIR)/afwd_top/sim/windows.done: $(POWER_TOP_NETLIST) $(POWER_PORT_NETLIST) $(POWER_DIR)/models/cells.v \
  $(POWER_BENCH) $(wildcard tb/top/*) designs/afwd_top.json
	@MODELS=$(POWER_DIR)/models/cells.v THREADS=$(POWER_THREADS) EXTRA_SOURCES="$(POWER_SRAM_MODELS)" \
	  HIER_CONFIG=tb/power/afwd_top.vlt MEMORY_KB=$(POWER_MEMORY_KB) BUILD_LIMIT_S=3600 \
	  STOP_AFTER_WINDOW=1 \
	  FULL_ARGS=+test=workload FULL_FROM="FIGURE load_start_ns" FULL_TO="FIGURE load_end_ns" \
	  IDLE_ARGS=+test=workload IDLE_FROM="FIGURE idle_start_ns" IDLE_TO="FIGURE idle_end_ns" \
	  scripts/idle_power_sim.sh designs/afwd_top.json $(@D) $(POWER_TOP_NETLIST) $(POWER_PORT_NETLIST)
	@touch $@

# power of one window
# The top's extraction can fail on faults in its layout. Its parasitics then come from the sign-off's typical
# extraction, which can be older than the netlist, so the log names the file and counts the drivers it misses.
# $(call window_power,LEVEL,WINDOW,SAIF,OUT)
define window_power
	@mkdir -p $(dir $(4))
	@echo "power: $(1) $(2) window from $(3)"
	@ulimit -v $(POWER_MEMORY_KB); spef=$(if $(filter afwd_top,$(1)),$(POWER_TOP_SPEF),$(POWER_PORT_SPEF)); \
	if [[ ! -r $$spef && $(1) == afwd_top ]]; then \
	  echo "power: $(1) has no parasitics at $$spef"; \
	  [[ -r $(POWER_TOP_SPEF_ALT) ]] || { echo "power: $(1) has none at $(POWER_TOP_SPEF_ALT) either"; exit 1; }; \
	  spef=$(POWER_TOP_SPEF_ALT); \
	fi; \
	echo "power: $(1) $(2) window with parasitics from $$spef"; \
	POWER_LIBS="$(POWER_LIBS) $(POWER_SRAM_LIBS)" POWER_TOP=$(1) POWER_SAIF=$(3) POWER_OUT=$(4) \
	  POWER_SCOPE=TOP/$(1)_tb/dut POWER_MACRO_CELLS='fake*' POWER_SDC=constraints/$(1).func.sdc \
	  POWER_NETLISTS="$(if $(filter afwd_top,$(1)),$(POWER_TOP_NETLIST) $(POWER_PORT_NETLIST),$(POWER_PORT_NETLIST))" \
	  POWER_SPEF=$$spef \
	  POWER_PART_SPEFS="$(if $(filter afwd_top,$(1)),$(foreach port,$(POWER_PORTS),$(port) $(POWER_PORT_SPEF)))" \
	  $(POWER_STA) scripts/idle_power.tcl > $(basename $(4)).log 2>&1 \
	  || { tail -20 $(basename $(4)).log; echo "power: $(1) $(2) window failed"; exit 1; }
endef

$(POWER_DIR)/%/power/full.txt: $(POWER_DIR)/%/sim/windows.done scripts/idle_power.tcl
	$(call window_power,$*,full,$(POWER_DIR)/$*/sim/full.saif,$@)

$(POWER_DIR)/%/power/idle.txt: $(POWER_DIR)/%/sim/windows.done scripts/idle_power.tcl
	$(call window_power,$*,idle,$(POWER_DIR)/$*/sim/idle.saif,$@)

# judgement of one level
# $(call judge_power,LEVEL,FULL_RESULTS,IDLE_RESULTS,FULL_SAIF,IDLE_SAIF)
define judge_power
	scripts/idle_power_judge.py --level $(1) --full $(2) --idle $(3) --full-saif $(4) --idle-saif $(5) \
	  --limit-pct $(POWER_LIMIT_PCT) --min-annotated-pct $(POWER_MIN_ANNOTATED_PCT)
endef

idle-power-port: $(POWER_DIR)/afwd_port/power/full.txt $(POWER_DIR)/afwd_port/power/idle.txt
	@$(call judge_power,afwd_port,$(word 1,$^),$(word 2,$^),$(POWER_DIR)/afwd_port/sim/full.saif,$(POWER_DIR)/afwd_port/sim/idle.saif)

idle-power-top: $(POWER_DIR)/afwd_top/power/full.txt $(POWER_DIR)/afwd_top/power/idle.txt
	@$(call judge_power,afwd_top,$(word 1,$^),$(word 2,$^),$(POWER_DIR)/afwd_top/sim/full.saif,$(POWER_DIR)/afwd_top/sim/idle.saif)

# bad inputs
# The full-load window stands in for the idle one, and then a SAIF file that annotates only the clock and reset
# pins does. The judgement must fail on each with its own message.
$(POWER_DIR)/bad/sparse.txt: tests/cases/power/sparse.saif $(POWER_DIR)/afwd_port/power/full.txt scripts/idle_power.tcl
	$(call window_power,afwd_port,sparse,$<,$@)

idle-power-bad: $(POWER_DIR)/afwd_port/power/full.txt $(POWER_DIR)/bad/sparse.txt
	@echo "power bad input: full-load window as the idle one"
	@$(call judge_power,afwd_port,$(word 1,$^),$(word 1,$^),$(POWER_DIR)/afwd_port/sim/full.saif,$(POWER_DIR)/afwd_port/sim/full.saif) \
	  > $(POWER_DIR)/bad/same_window.log 2>&1; status=$$?; cat $(POWER_DIR)/bad/same_window.log; \
	  [[ $$status != 0 ]] && grep -q 'of full load, above the $(POWER_LIMIT_PCT)% limit' $(POWER_DIR)/bad/same_window.log \
	  || { echo "power bad input: the same window was not refused"; exit 1; }
	@echo "power bad input: SAIF file with only the clock and reset pins"
	@$(call judge_power,afwd_port,$(word 1,$^),$(word 2,$^),$(POWER_DIR)/afwd_port/sim/full.saif,tests/cases/power/sparse.saif) \
	  > $(POWER_DIR)/bad/sparse.log 2>&1; status=$$?; cat $(POWER_DIR)/bad/sparse.log; \
	  [[ $$status != 0 ]] && grep -q 'idle window: activity annotated for .* below $(POWER_MIN_ANNOTATED_PCT)%' $(POWER_DIR)/bad/sparse.log \
	  || { echo "power bad input: the sparse activity was not refused"; exit 1; }
	@echo "power bad input: both refused as expected"

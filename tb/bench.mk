# Testbenches in Verilator and in the four-state simulator

.PHONY: bench bench-port bench-top bench-timing bench-timing-gates
bench: bench-port bench-top

# The port bench's late synchronizer model reaches inside the port, so only this RTL build has it.
bench-port:
	@SIM="$(SIM)" SIM_TRAILER="$(SIM_TRAILER)" BENCH_DEFINES=PORT_TB_SYNC_LATE \
	  scripts/bench.sh designs/afwd_port.json $(BUILD)/bench/afwd_port

bench-top:
	@SIM="$(SIM)" SIM_TRAILER="$(SIM_TRAILER)" scripts/bench.sh designs/afwd_top.json $(BUILD)/bench/afwd_top

# wake-up and relay times of the timing build
# The wake run sends every wake-up and times every relay over the 56 ordered pairs, with the far port running and
# stopped. A run past TIMING_RUN_SECONDS fails.
TIMING_TESTS ?= wake workload
TIMING_WAKE_MAX ?= 6
TIMING_RELAY_MAX ?= 9
TIMING_OUT ?= $(BUILD)/bench/timing

# $(call timing_judge,LABEL,LOGS)
timing_judge = awk -v label=$(1) -v wake_max=$(TIMING_WAKE_MAX) -v relay_max=$(TIMING_RELAY_MAX) \
  -f tb/top/timing_judge.awk $(2)

bench-timing:
	@tb/top/timing.sh $(TIMING_OUT) $(TIMING_TESTS)
	@$(call timing_judge,bench-timing,$(addprefix $(TIMING_OUT)/,$(addsuffix .log,$(TIMING_TESTS))))

# the same figures at gate level, on the final netlists of both levels
TIMING_GATES_NETLISTS ?= $(BUILD)
TIMING_GATES_OUT ?= $(BUILD)/bench/timing_gates

bench-timing-gates:
	@TIMING_NETLISTS=$(TIMING_GATES_NETLISTS) tb/top/timing.sh $(TIMING_GATES_OUT) wake
	@$(call timing_judge,bench-timing-gates,$(TIMING_GATES_OUT)/wake.log)

# bad inputs: register stages on every port's wake request ahead of the clock control, or on every port's crossbar
# input, which each check must report over its limit
# The wake request takes two stages, because the design's worst wake-up is 5 cycles and one stage makes it 6, which
# the limit allows.
TIMING_BAD_STAGES_wake := wake_req:1:out:core_clk_aon:2
TIMING_BAD_STAGES_relay := xin_valid:1:in:core_clk:1 xin_data:128:in:core_clk:1 xin_head:1:in:core_clk:1 \
  xin_last:1:in:core_clk:1 xin_abort:1:in:core_clk:1
TIMING_BAD_CASES := wake relay
TIMING_BAD_OUT ?= $(BUILD)/bench/timing_bad

# $(call timing_bad_expect,LABEL,CASE,LOG)
timing_bad_expect = if grep -q "^$(1): $(2)_cycles [0-9]*, OVER" $(3); then \
    echo "$(1)-bad: the $(2) stage was caught"; \
  else \
    echo "$(1)-bad: FAIL, the $(2) stage was not reported over its limit"; exit 1; \
  fi

.PHONY: bench-timing-bad bench-timing-gates-bad
bench-timing-bad:
	@for case in $(TIMING_BAD_CASES); do \
	  out=$(TIMING_BAD_OUT)/rtl_$$case; rm -rf $$out/tree; mkdir -p $$out/tree; cp -r rtl $$out/tree/; \
	  stages="$(TIMING_BAD_STAGES_wake)"; [ $$case = relay ] && stages="$(TIMING_BAD_STAGES_relay)"; \
	  STAGES="$$stages" awk -f tests/cases/timing/port_pin_stage.awk rtl/top/afwd_top.sv > $$out/tree/rtl/top/afwd_top.sv \
	    && cat tests/cases/timing/pin_stage.sv >> $$out/tree/rtl/top/afwd_top.sv || exit 1; \
	  echo "bench-timing-bad: $$case stage, RTL in $$out/tree"; \
	  TIMING_RTL=$$out/tree tb/top/timing.sh $$out wake | tee $$out/run.txt; \
	  $(call timing_judge,bench-timing,$$out/wake.log) | tee $$out/judge.txt; \
	  $(call timing_bad_expect,bench-timing,$${case},$$out/judge.txt); \
	done

bench-timing-gates-bad:
	@for case in $(TIMING_BAD_CASES); do \
	  out=$(TIMING_BAD_OUT)/gates_$$case; netlists=$$out/netlists; \
	  rm -rf $$netlists; mkdir -p $$netlists/afwd_port/final $$netlists/afwd_top/final; \
	  ln -s $(abspath $(TIMING_GATES_NETLISTS))/afwd_port/final/afwd_port.v $$netlists/afwd_port/final/; \
	  stages="$(TIMING_BAD_STAGES_wake)"; [ $$case = relay ] && stages="$(TIMING_BAD_STAGES_relay)"; \
	  STAGES="$$stages" awk -f tests/cases/timing/port_pin_stage.awk $(TIMING_GATES_NETLISTS)/afwd_top/final/afwd_top.v \
	    > $$netlists/afwd_top/final/afwd_top.v && cat tests/cases/timing/pin_stage.sv >> $$netlists/afwd_top/final/afwd_top.v \
	    || exit 1; \
	  echo "bench-timing-gates-bad: $$case stage, netlists in $$netlists"; \
	  TIMING_NETLISTS=$$netlists tb/top/timing.sh $$out wake | tee $$out/run.txt; \
	  $(call timing_judge,bench-timing-gates,$$out/wake.log) | tee $$out/judge.txt; \
	  $(call timing_bad_expect,bench-timing-gates,$${case},$$out/judge.txt); \
	done

# Testbenches in Verilator and in the four-state simulator

.PHONY: bench bench-port bench-top bench-timing bench-timing-gates
bench: bench-port bench-top

bench-port:
	@SIM="$(SIM)" SIM_TRAILER="$(SIM_TRAILER)" scripts/bench.sh designs/afwd_port.json $(BUILD)/bench/afwd_port

bench-top:
	@SIM="$(SIM)" SIM_TRAILER="$(SIM_TRAILER)" scripts/bench.sh designs/afwd_top.json $(BUILD)/bench/afwd_top

# wake-up and relay times of the timing build
TIMING_TESTS ?= wake workload
TIMING_WAKE_MAX ?= 6
TIMING_RELAY_MAX ?= 9

# Every figure must be printed and within its limit, so a run that prints none fails.
bench-timing:
	@tb/top/timing.sh $(BUILD)/bench/timing $(TIMING_TESTS)
	@awk -v wake_max=$(TIMING_WAKE_MAX) -v relay_max=$(TIMING_RELAY_MAX) ' \
	  $$1 == "FIGURE" && ($$2 == "wake_cycles" || $$2 == "relay_cycles") { \
	    if ($$3 !~ /^[0-9]+$$/) { print "bench-timing: unreadable line in " FILENAME ": " $$0; bad = 1; next } \
	    if (!($$2 in worst) || $$3 + 0 > worst[$$2]) worst[$$2] = $$3 + 0 } \
	  END { \
	    limit["wake_cycles"] = wake_max; limit["relay_cycles"] = relay_max; \
	    for (name in limit) { \
	      if (!(name in worst)) { print "bench-timing: no " name " figure printed"; bad = 1; continue } \
	      verdict = worst[name] > limit[name] ? "OVER" : "within"; \
	      if (worst[name] > limit[name]) bad = 1; \
	      print "bench-timing: " name " " worst[name] ", " verdict " the limit of " limit[name] } \
	    exit bad }' $(addprefix $(BUILD)/bench/timing/,$(addsuffix .log,$(TIMING_TESTS)))

# wake-up time at gate level, on the final netlists of both levels
TIMING_GATES_NETLISTS ?= $(BUILD)
TIMING_GATES_OUT ?= $(BUILD)/bench/timing_gates
TIMING_GATES_WAKE_MAX ?= $(TIMING_WAKE_MAX)

bench-timing-gates:
	@TIMING_NETLISTS=$(TIMING_GATES_NETLISTS) tb/top/timing.sh $(TIMING_GATES_OUT) wake
	@awk -v limit=$(TIMING_GATES_WAKE_MAX) ' \
	  $$1 == "FIGURE" && $$2 == "wake_cycles" { \
	    if ($$3 !~ /^[0-9]+$$/) { print "bench-timing-gates: unreadable line in " FILENAME ": " $$0; bad = 1; next } \
	    if (!seen || $$3 + 0 > worst) worst = $$3 + 0; seen = 1 } \
	  END { \
	    if (!seen) { print "bench-timing-gates: no wake_cycles figure printed"; exit 1 } \
	    print "bench-timing-gates: wake_cycles " worst " at gate level, " (worst > limit ? "OVER" : "within") \
	      " the limit of " limit; \
	    exit bad || worst > limit }' $(TIMING_GATES_OUT)/wake.log

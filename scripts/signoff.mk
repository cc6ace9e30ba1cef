# Whole sign-off

SIGNOFF_STEPS ?= $(BUILD)/signoff/steps
SIGNOFF_LANES ?= 4

# run one step and record its verdict
# Each step runs in a make of its own and writes its verdict to SIGNOFF_STEPS, so a failing step stops neither the
# other checks nor the steps behind it. A step whose input did not pass is recorded as not run, because it would
# judge files left from an older build.
# $(call signoff_run,NAME,NEEDS,COMMAND)
signoff_run = mkdir -p $(SIGNOFF_STEPS); log=$(SIGNOFF_STEPS)/$(1).log; missing=""; \
  for need in $(2); do \
    [ "$$(cat $(SIGNOFF_STEPS)/$$need.verdict 2>/dev/null)" = passed ] || missing="$$missing $$need"; \
  done; \
  if [ -n "$$missing" ]; then \
    echo "not run, since$$missing did not pass" > $(SIGNOFF_STEPS)/$(1).verdict; \
    echo "signoff: $(1) not run, since$$missing did not pass"; \
  else \
    echo "signoff: $(1) started at $$(date +%H:%M), log in $$log"; start=$$(date +%s); \
    if $(3) > $$log 2>&1; then verdict=passed; else verdict="failed (exit $$?)"; tail -20 $$log | sed 's/^/  /'; fi; \
    echo "$$verdict" > $(SIGNOFF_STEPS)/$(1).verdict; \
    echo "signoff: $(1) $$verdict in $$(( $$(date +%s) - start )) s"; \
  fi

# layouts and the sign-off command
# The top's sign-off waits for the port's run, which its level check reads, and runs whatever that run's verdict.
.PHONY: signoff-step-port-layout signoff-step-top-layout signoff-step-port-signoff signoff-step-top-signoff
signoff-step-port-layout:
	@$(call signoff_run,port-layout,,$(MAKE) -j 1 flow-afwd_port-final)

signoff-step-top-layout: signoff-step-port-layout
	@$(call signoff_run,top-layout,port-layout,$(MAKE) -j 1 flow-afwd_top-final)

signoff-step-port-signoff: signoff-step-port-layout
	@$(call signoff_run,port-signoff,port-layout,$(SIGNOFF_PORT_RUN))

signoff-step-top-signoff: signoff-step-top-layout signoff-step-port-signoff
	@$(call signoff_run,top-signoff,top-layout,$(SIGNOFF_TOP_RUN))

# own checks, one at a time
# The lane starts once the port is routed, so the top's idle-power build and the checks on the final layouts run
# beside the top's sign-off. The lane runs at most 4 threads, and its largest step, the top's idle-power build, took
# at most 7.1 GB on run 10's layouts.
SIGNOFF_LANE := scan-flush-port idle-power-port idle-power-top scan-flush-top handoff \
  $(filter-out flat-timing ir-drop-levels,$(OWN_CHECK_TARGETS)) block-size bench-timing-gates
SIGNOFF_PORT_ONLY := scan-flush-port idle-power-port port-utilization
signoff_needs = $(if $(filter $(SIGNOFF_PORT_ONLY),$(1)),port-layout,port-layout top-layout)

# The top's idle power takes no other extraction than its own here, because the sign-off beside it empties and
# rewrites the folder of the fallback.
signoff_options_idle-power-top := POWER_TOP_SPEF_ALT=$(POWER_TOP_SPEF)

# $(call signoff_lane_step,NAME,PREVIOUS)
# A step waits for the layouts that it reads as well as for the step before it, so that a layout still being built
# is not taken for a failed one.
define signoff_lane_step
.PHONY: signoff-step-$(1)
signoff-step-$(1): signoff-step-$(2) $(addprefix signoff-step-,$(call signoff_needs,$(1)))
	@$$(call signoff_run,$(1),$(call signoff_needs,$(1)),$$(MAKE) -j 1 $(1) $(signoff_options_$(1)))
endef
$(foreach index,$(shell seq $(words $(SIGNOFF_LANE))),$(eval $(call signoff_lane_step,$(word $(index),$(SIGNOFF_LANE)),$(strip \
  $(word $(index),port-layout $(SIGNOFF_LANE))))))

# checks that read both sign-off runs, and the checks that need only the RTL
# Flat timing reads the runs' netlists and parasitics and the hand-off constraints.
.PHONY: signoff-step-ir-drop-levels signoff-step-flat-timing signoff-step-x-after-reset signoff-step-bench-timing
signoff-step-ir-drop-levels: signoff-step-port-signoff signoff-step-top-signoff
	@$(call signoff_run,ir-drop-levels,port-layout top-layout,$(MAKE) -j 1 ir-drop-levels)

signoff-step-flat-timing: signoff-step-port-signoff signoff-step-top-signoff signoff-step-handoff
	@$(call signoff_run,flat-timing,port-layout top-layout handoff,$(MAKE) -j 1 flat-timing)

signoff-step-x-after-reset:
	@$(call signoff_run,x-after-reset,,$(MAKE) -j 1 x-after-reset)

signoff-step-bench-timing:
	@$(call signoff_run,bench-timing,,$(MAKE) -j 1 bench-timing)

# every step, then the verdicts
SIGNOFF_STEP_NAMES := x-after-reset bench-timing port-layout top-layout port-signoff top-signoff $(SIGNOFF_LANE) ir-drop-levels \
  flat-timing

.PHONY: signoff signoff-steps signoff-verdict
signoff-steps: $(addprefix signoff-step-,$(SIGNOFF_STEP_NAMES))

signoff:
	@rm -rf $(SIGNOFF_STEPS)
	@$(MAKE) --no-print-directory -k -j $(SIGNOFF_LANES) signoff-steps || echo "signoff: a step stopped in error"
	@$(MAKE) --no-print-directory signoff-verdict

# A step that failed and has a row of its own name in signoff/pending is a listed miss: the run is then open.
signoff-verdict:
	@failed=""; open=""; \
	for step in $(SIGNOFF_STEP_NAMES); do \
	  verdict=$$(cat $(SIGNOFF_STEPS)/$$step.verdict 2>/dev/null || echo "no verdict"); \
	  if [ "$$verdict" != passed ] && [ "$${verdict#failed}" != "$$verdict" ] && grep -q "^$$step " signoff/pending; then \
	    verdict="$$verdict, listed in signoff/pending"; open="$$open $$step"; \
	  elif [ "$$verdict" != passed ]; then \
	    failed="$$failed $$step"; \
	  fi; \
	  printf 'signoff: %-17s %s\n' $$step "$$verdict"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	if [ -n "$$open" ]; then echo "signoff: open:$$open"; exit 0; fi; \
	echo "signoff: passed"

# Protocol models

BUILD ?= ../build/model
RUMUR ?= rumur
CC ?= cc
THREADS ?= 3
LIMIT ?= 300

RUMURFLAGS = --threads $(THREADS) --deadlock-detection stuck
CFLAGS = -O2 -mcx16

.PHONY: all check bug literal stale clean
.DELETE_ON_ERROR:
.SECONDARY:

LINK_MODELS = link_credit link_two_resets link_progress
VARIANTS = sprayer_bug link_held_at_send link_no_counts

all: check

# run every model and expect no error
check: $(addprefix $(BUILD)/,$(LINK_MODELS) sprayer_loop)
	@status=0; \
	for model in $(LINK_MODELS) sprayer_loop; do \
	  ./run_model $(BUILD)/$$model $(LIMIT) pass || status=1; \
	done; \
	exit $$status

# sprayer and port both debit the free count: the check must fail
bug: $(BUILD)/sprayer_bug
	@./run_model $(BUILD)/sprayer_bug $(LIMIT) fail

# START with the held count at sending time: the check must fail
literal: $(BUILD)/link_held_at_send
	@./run_model $(BUILD)/link_held_at_send $(LIMIT) fail

# link start on the ack bit alone, two restarts: the check must fail
stale: $(BUILD)/link_no_counts
	@./run_model $(BUILD)/link_no_counts $(LIMIT) fail

# Each link run sets its sizes by switching constants. The safety runs leave
# out the liveness property, whose proof takes longer than the search itself.
SMALL = -e 's/^  NP: 3;/  NP: 2;/'
SAFETY = -e '/^liveness/,$$d'
TWO_RESETS = -e 's/^  MAXRESETS: 1;/  MAXRESETS: 2;/' -e 's/^  MAXFAULTS: 1;/  MAXFAULTS: 0;/' \
	-e 's/^  RESET_FROM: 0;/  RESET_FROM: 2;/'

$(BUILD)/link_credit.m: link_credit.m | $(BUILD)
	sed $(SMALL) $(SAFETY) $< > $@
	grep -q '^  NP: 2;' $@

$(BUILD)/link_two_resets.m: link_credit.m | $(BUILD)
	sed $(SMALL) $(SAFETY) $(TWO_RESETS) $< > $@
	grep -q '^  MAXRESETS: 2;' $@

$(BUILD)/link_progress.m: link_credit.m | $(BUILD)
	sed $(SMALL) -e 's/^  MAXFAULTS: 1;/  MAXFAULTS: 0;/' -e 's/^  RESET_FROM: 0;/  RESET_FROM: 2;/' $< > $@
	grep -q '^liveness' $@

$(BUILD)/link_held_at_send.m: link_credit.m | $(BUILD)
	sed $(SMALL) $(SAFETY) -e 's/^  HELD_AT_SEND: false;/  HELD_AT_SEND: true;/' $< > $@
	grep -q '^  HELD_AT_SEND: true;' $@

$(BUILD)/link_no_counts.m: link_credit.m | $(BUILD)
	sed $(SMALL) $(SAFETY) $(TWO_RESETS) -e 's/^  COUNTS: true;/  COUNTS: false;/' $< > $@
	grep -q '^  COUNTS: false;' $@

$(BUILD)/sprayer_bug.m: sprayer_loop.m | $(BUILD)
	sed 's/^  BUG: false;/  BUG: true;/' $< > $@
	grep -q '^  BUG: true;' $@

$(BUILD)/%.m: %.m | $(BUILD)
	cp $< $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMURFLAGS) --quiet --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD):
	mkdir -p $@

clean:
	rm -f $(BUILD)/*.m $(BUILD)/*.c $(BUILD)/*.log
	rm -f $(addprefix $(BUILD)/,$(LINK_MODELS) sprayer_loop $(VARIANTS))

BUILD ?= /var/cache/telde_rtx/model
THREADS ?= 2
RUMUR ?= rumur
RUMURFLAGS = --threads $(THREADS) --deadlock-detection stuck
CC = gcc
CFLAGS = -O2 -mcx16
LDLIBS = -lpthread

MODELS = protocol pipeline arbiter
COUNTEREXAMPLES = protocol_depth3 protocol_fatal protocol_unarmed protocol_stale_timeout pipeline_queue pipeline_hold arbiter_round_robin \
	arbiter_empty_pass arbiter_pass_limit arbiter_tie_break

.PHONY: all $(MODELS) counterexamples $(COUNTEREXAMPLES) drain clean
.SECONDARY:

all: $(MODELS) counterexamples

$(BUILD):
	mkdir -p $@

$(BUILD)/%.m: %.m | $(BUILD)
	cp $< $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMURFLAGS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< $(LDLIBS)

$(MODELS) drain: %: $(BUILD)/%.verifier
	$< > $(BUILD)/$*.log 2>&1 || { tail -60 $(BUILD)/$*.log; exit 1; }
	grep -a -q "No error found" $(BUILD)/$*.log
	grep -a -E "hit|states, " $(BUILD)/$*.log

# each counterexample run changes one rule, mostly back to the rule before its
# fix, and must fail with the given message
$(BUILD)/protocol_depth3.m: protocol.m | $(BUILD)
	sed 's/WINDOW_DEPTH : 4;/WINDOW_DEPTH : 3;/' $< > $@
$(BUILD)/protocol_fatal.m: protocol.m | $(BUILD)
	sed 's/FATAL_ENDS_QP_AT_NAK : true;/FATAL_ENDS_QP_AT_NAK : false;/' $< > $@
$(BUILD)/protocol_unarmed.m: protocol.m | $(BUILD)
	sed '0,/^ *arm_timer();/{//d}' $< > $@
$(BUILD)/protocol_stale_timeout.m: protocol.m | $(BUILD)
	sed 's/SEND_CHECKS_TIMER_PENDING : true;/SEND_CHECKS_TIMER_PENDING : false;/' $< > $@
$(BUILD)/pipeline_queue.m: pipeline.m | $(BUILD)
	sed 's/QUEUE_RESERVATION : true;/QUEUE_RESERVATION : false;/' $< > $@
$(BUILD)/pipeline_hold.m: pipeline.m | $(BUILD)
	sed 's/SAME_BANK_HOLD : true;/SAME_BANK_HOLD : false;/' $< > $@
$(BUILD)/arbiter_round_robin.m: arbiter.m | $(BUILD)
	sed 's/BANK_AWARE_ARBITRATION : true;/BANK_AWARE_ARBITRATION : false;/' $< > $@
$(BUILD)/arbiter_empty_pass.m: arbiter.m | $(BUILD)
	sed 's/FREEING_AFTER_PASS : true;/FREEING_AFTER_PASS : false;/' $< > $@
$(BUILD)/arbiter_pass_limit.m: arbiter.m | $(BUILD)
	sed 's/PASS_OVER_LIMIT : true;/PASS_OVER_LIMIT : false;/' $< > $@
$(BUILD)/arbiter_tie_break.m: arbiter.m | $(BUILD)
	sed 's/TIE_BREAK_ONCE : true;/TIE_BREAK_ONCE : false;/' $< > $@

expect_protocol_depth3 = base passed a packet the receiver lacks
expect_protocol_fatal = fatal continuation ends a QP that had no fatal NAK
expect_protocol_unarmed = open QP with packets outstanding and no timer armed
expect_protocol_stale_timeout = timeout from a deadline armed before the last progress
expect_pipeline_queue = an event in the timer event queue never waits for an entry
expect_pipeline_hold = write meets a buffered write that cannot drain
expect_arbiter_round_robin = I1 held for a cycle while another source could issue
expect_arbiter_empty_pass = I1 held for a cycle while another source could issue
expect_arbiter_pass_limit = I1 issued an event that the rules hold
expect_arbiter_tie_break = the requester with the turn waited past the bound

counterexamples: $(COUNTEREXAMPLES)

$(COUNTEREXAMPLES): %: $(BUILD)/%.verifier
	! $< > $(BUILD)/$*.log 2>&1
	grep -a -q "$(expect_$*)" $(BUILD)/$*.log
	@echo "$*: counterexample found ($(expect_$*))"

# the drain property costs about three times the safety run, so it is kept out
# of the default target and checked with one acknowledgement in flight to stay
# under five minutes. the grep stops the build if the edit no longer applies.
$(BUILD)/drain.m: protocol.m drain.m | $(BUILD)
	sed 's/ACK_CAPACITY : 2;/ACK_CAPACITY : 1;/' protocol.m | cat - drain.m > $@.new
	grep -q "ACK_CAPACITY : 1;" $@.new
	mv $@.new $@

clean:
	rm -f $(BUILD)/*.m $(BUILD)/*.c $(BUILD)/*.verifier $(BUILD)/*.log

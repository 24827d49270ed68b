# RESET AND DROP CASES
RESET_DROP_BEFORE := 91b3beb
RESET_DROP_BEFORE_DIR := build/tb/reset_drop_before
RESET_DROP_CASES := presetn_after_start held_frame drop_burst

RESET_DROP_COPY_BEFORE := ff469e2
RESET_DROP_COPY_BEFORE_DIR := build/tb/reset_drop_copy_before
RESET_DROP_COPY_CASES := presetn_in_frame stopped_reconfig

.PHONY: check-reset-drop check-reset-drop-before check-reset-drop-copy-before

check-reset-drop:
	@status=0; \
	tb/run_reset_drop.sh 24 || status=1; \
	tb/run_reset_drop.sh 48 || status=1; \
	exit $$status

# Every case must end in its own FAIL line on the RTL before the mend. A build or run that gives no result
# line, or a failure of the bench's own setup, fails this target.
check-reset-drop-before:
	rm -rf $(RESET_DROP_BEFORE_DIR)/src
	mkdir -p $(RESET_DROP_BEFORE_DIR)/src
	git archive $(RESET_DROP_BEFORE) rtl | tar -x -C $(RESET_DROP_BEFORE_DIR)/src
	@status=0; \
	for taps in 24 48; do \
	  log=$(RESET_DROP_BEFORE_DIR)/k$$taps.log; \
	  RESET_DROP_BUILD=$(CURDIR)/$(RESET_DROP_BEFORE_DIR)/k$$taps \
	    tb/run_reset_drop.sh $$taps $(RESET_DROP_BEFORE_DIR)/src/rtl > $$log 2>&1 || true; \
	  cat $$log; \
	  for name in $(RESET_DROP_CASES); do \
	    line=$$(grep "^WINDOW_TAPS $$taps $$name: " $$log || true); \
	    if [[ $$line != "WINDOW_TAPS $$taps $$name: FAIL, "* || $$line == *"no result line"* || $$line == *"bench setup"* ]]; then \
	      echo "WINDOW_TAPS $$taps $$name does not fail on $(RESET_DROP_BEFORE)"; \
	      status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status

# The configuration copy cases must fail on the RTL before the copy was taken at the start word, under the
# same rules as above.
check-reset-drop-copy-before:
	rm -rf $(RESET_DROP_COPY_BEFORE_DIR)/src
	mkdir -p $(RESET_DROP_COPY_BEFORE_DIR)/src
	git archive $(RESET_DROP_COPY_BEFORE) rtl | tar -x -C $(RESET_DROP_COPY_BEFORE_DIR)/src
	@status=0; \
	for taps in 24 48; do \
	  log=$(RESET_DROP_COPY_BEFORE_DIR)/k$$taps.log; \
	  RESET_DROP_BUILD=$(CURDIR)/$(RESET_DROP_COPY_BEFORE_DIR)/k$$taps \
	    tb/run_reset_drop.sh $$taps $(RESET_DROP_COPY_BEFORE_DIR)/src/rtl > $$log 2>&1 || true; \
	  cat $$log; \
	  for name in $(RESET_DROP_COPY_CASES); do \
	    line=$$(grep "^WINDOW_TAPS $$taps $$name: " $$log || true); \
	    if [[ $$line != "WINDOW_TAPS $$taps $$name: FAIL, "* || $$line == *"no result line"* || $$line == *"bench setup"* ]]; then \
	      echo "WINDOW_TAPS $$taps $$name does not fail on $(RESET_DROP_COPY_BEFORE)"; \
	      status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status

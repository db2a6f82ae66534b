# ---------------------------------------------------------------------------
# Makefile  Murphi models of the link and the banks
# ---------------------------------------------------------------------------

BUILD   ?= ../build/model
RUMUR   ?= rumur
CC      ?= cc
THREADS ?= 4
LIMIT   ?= 300

RUMUR_FLAGS  = --threads $(THREADS) --deadlock-detection stuck
CFLAGS      := -O2 -mcx16
LDLIBS      := -lpthread

PASSING := link bank
FAILING := link-lone-rx link-lone-tx link-wide-skew bank-complete-close

.PHONY: all clean $(PASSING) $(FAILING)

all: $(PASSING) $(FAILING)

# ===========================================================================
# Configurations
# ===========================================================================

link:                MODEL  := link.m
link:                SWITCH :=

bank:                MODEL  := bank.m
bank:                SWITCH :=

# These must fail, each with its own message. One thread keeps the search
# order fixed, so that the first error found is always the same one.
$(FAILING):          THREADS := 1

link-lone-rx:        MODEL  := link.m
link-lone-rx:        SWITCH := s/RESET_CASE *: ARRAY_RESET;/RESET_CASE : LONE_RX_RESET;/
link-lone-rx:        EXPECT := invariant "credit conservation" failed

link-lone-tx:        MODEL  := link.m
link-lone-tx:        SWITCH := s/RESET_CASE *: ARRAY_RESET;/RESET_CASE : LONE_TX_RESET;/
link-lone-tx:        EXPECT := invariant "credit conservation" failed

link-wide-skew:      MODEL  := link.m
link-wide-skew:      SWITCH := s/RESET_CASE *: ARRAY_RESET;/RESET_CASE : WIDE_SKEW;/
link-wide-skew:      EXPECT := credit reached a transmitter in reset

bank-complete-close: MODEL  := bank.m
bank-complete-close: SWITCH := s/DEADLINE_START *: ANY_CLOSE;/DEADLINE_START : COMPLETE_CLOSE;/
bank-complete-close: EXPECT := liveness property "reader finishes frames" violated

# ===========================================================================
# Generate, compile and run
# ===========================================================================

# A run that times out or crashes fails, whether or not it was expected to.
$(PASSING) $(FAILING):
	@mkdir -p $(BUILD)
	sed -e '$(SWITCH)' $(MODEL) > $(BUILD)/$@.m
	@if [ -n '$(SWITCH)' ] && cmp -s $(MODEL) $(BUILD)/$@.m; then \
	  echo "$@: switch not applied"; exit 1; fi
	$(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/$@.c $(BUILD)/$@.m
	$(CC) $(CFLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c $(LDLIBS)
	@start=$$(date +%s); \
	timeout $(LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	summary=$$(grep -hE '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' $(BUILD)/$@.log | tr -s ' \t' ' '); \
	if [ $$status -eq 124 ]; then \
	  echo "$@: FAIL, over $(LIMIT) s"; exit 1; \
	elif [ -z '$(EXPECT)' ]; then \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(BUILD)/$@.log; then \
	    echo "$@: PASS,$$summary ($$seconds s)"; \
	  else \
	    grep -h -A3 'error trace for\|violated' $(BUILD)/$@.log | head -8; \
	    echo "$@: FAIL, see $(BUILD)/$@.log"; exit 1; \
	  fi; \
	else \
	  if [ $$status -eq 1 ] && grep -qF '$(EXPECT)' $(BUILD)/$@.log; then \
	    echo '$@: PASS, failed as expected: $(EXPECT)'; \
	    echo " $$summary ($$seconds s)"; \
	  else \
	    echo '$@: FAIL, expected $(EXPECT)'; \
	    echo "see $(BUILD)/$@.log"; exit 1; \
	  fi; \
	fi

clean:
	rm -rf $(BUILD)

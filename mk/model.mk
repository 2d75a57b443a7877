MODEL_DIR ?= build/model
MODEL_NAMES := l2_link store_pipeline
MODEL_THREADS ?= 2

.PHONY: model model-broken model-tools

model: model-tools $(MODEL_NAMES:%=$(MODEL_DIR)/%.pass)

# rumur comes from Debian's packages
model-tools:
	command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }

# A drained buffer repeats its own state on an idle cycle, so only a state
# with no successor at all counts as a deadlock.
$(MODEL_NAMES:%=$(MODEL_DIR)/%.c): $(MODEL_DIR)/%.c: murphi/%.m
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

# The verifier exits non-zero on any error, so the pass file stays absent.
$(MODEL_NAMES:%=$(MODEL_DIR)/%.pass): %.pass: %.verifier
	rm -f $@
	$< > $*.log 2>&1 || { grep -v 'explored in' $*.log | tail -n 40; exit 1; }
	grep -A 7 '^Status' $*.log
	touch $@

# BROKEN L2 RULES
# Each variant sets one switch of the L2 link model to true. It passes only
# when the checker stops on the error that the L2's rule prevents, so a model
# change that hides the error fails this target.
MODEL_BROKEN := REPLACE_WITHOUT_SNOOP REFILL_OWNED_LINE
MODEL_VARIANTS := $(MODEL_BROKEN:%=l2_link_%)
REPLACE_WITHOUT_SNOOP_ERROR := invariant "drain writes only a way of its line" failed
REFILL_OWNED_LINE_ERROR := invariant "no drained store lost" failed

model-broken: model-tools $(MODEL_VARIANTS:%=$(MODEL_DIR)/%.fails)

$(MODEL_VARIANTS:%=$(MODEL_DIR)/%.m): $(MODEL_DIR)/l2_link_%.m: murphi/l2_link.m
	mkdir -p $(MODEL_DIR)
	sed 's/^\(  $*:\) false;/\1 true;/' $< > $@
	grep -q '^  $*: true;' $@

$(MODEL_VARIANTS:%=$(MODEL_DIR)/%.c): %.c: %.m
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_VARIANTS:%=$(MODEL_DIR)/%.fails): $(MODEL_DIR)/l2_link_%.fails: $(MODEL_DIR)/l2_link_%.verifier
	rm -f $@
	! $< > $(MODEL_DIR)/l2_link_$*.log 2>&1
	grep -F '$($*_ERROR)' $(MODEL_DIR)/l2_link_$*.log
	grep -E '^(Startstate|Rule)' $(MODEL_DIR)/l2_link_$*.log
	touch $@

$(MODEL_NAMES:%=$(MODEL_DIR)/%.verifier) $(MODEL_VARIANTS:%=$(MODEL_DIR)/%.verifier): %.verifier: %.c
	gcc -O2 -mcx16 -o $@ $< -lpthread

# ============================================================================
# Makefile
# Murphi model checks of sequencer and issue loop
# ============================================================================

# Run from the repository root: make -f model/Makefile model

MODELS  := sequencer issue_loop
OUT     := build/model
RUMUR   := rumur
THREADS := 4

.PHONY: all model $(MODELS:%=check-%)
.SECONDARY:

all: model

model: $(MODELS:%=check-%)

# The generated verifier takes no options, so the thread count is fixed here.
$(OUT)/%.c: model/%.m
	mkdir -p $(OUT)
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(OUT)/%: $(OUT)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(MODELS:%=check-%): check-%: $(OUT)/%
	date > $(OUT)/$*.log
	./$< >> $(OUT)/$*.log 2>&1 || { tail -n 60 $(OUT)/$*.log; exit 1; }
	grep -q "No error found" $(OUT)/$*.log
	grep -A 2 "State Space Explored" $(OUT)/$*.log

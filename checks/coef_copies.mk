# ============================================================================
# coef_copies.mk  Goertzel engines' coefficient copies against each other
# ============================================================================

COEF_COPIES       ?= build/coef_copies
COEF_COPIES_LIMIT ?= 120

.PHONY: coef-copies coef-copies-bad

$(COEF_COPIES)/bench: $(RTL) tb/taimen_hdc_tb.sv tb/taimen_hdc_coef_tb.sv tools/coef_copies.mk
	@mkdir -p $(dir $@)
	$(call coef_copies_build,$(dir $@)) > $(dir $@)build.log 2>&1 || { tail -20 $(dir $@)build.log; exit 1; }

# The calibration run holds the bench's bin 111 iterations, the only tone
# whose COS has a zero where a copy's bit is tested by the planted fault
coef-copies: $(COEF_COPIES)/bench
	@timeout $(COEF_COPIES_LIMIT) $< +test=calibration +seed=1 > $(COEF_COPIES)/run.log 2>&1; \
	  status=$$?; grep -E 'BENCH|coefficient copies|Error' $(COEF_COPIES)/run.log | head -5; \
	  test $$status -eq 0 && grep -qx 'BENCH PASS' $(COEF_COPIES)/run.log \
	    && ! grep -q -E 'BENCH FAIL|%Error' $(COEF_COPIES)/run.log \
	    && grep -q -E '^coefficient copies: [1-9][0-9]* loads' $(COEF_COPIES)/run.log \
	    || { echo "coefficient copies: check failed"; exit 1; }

coef-copies-bad: $(COEF_COPIES)/bench
	@timeout $(COEF_COPIES_LIMIT) $< +test=calibration +seed=1 +coef_fault > $(COEF_COPIES)/bad.log 2>&1; \
	  grep -m1 -E 'engine 3 holds' $(COEF_COPIES)/bad.log \
	    || { echo "coefficient copies: the planted fault was not found"; exit 1; }
	@echo "planted fault in engine 3's COS copy found as expected"

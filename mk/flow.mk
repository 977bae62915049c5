# Flow checks: pin plan, report parser, test summary

CI_TESTS += test-flow
FULL_RUNS += pnr-seeds

.PHONY: test-flow

test-flow:
	@mkdir -p $(RESULTS) $(BUILD)/flow/test
	$(PYTHON) flow/test_flow.py $(RESULTS)/test-flow.txt $(BUILD)/flow/test

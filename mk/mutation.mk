# Planted faults: each row of mutation/table.csv must be caught by its check

CI_TESTS += test-mutation

.PHONY: test-mutation

test-mutation:
	@mkdir -p $(RESULTS)
	@rm -f $(RESULTS)/test-mutation.txt
	$(PYTHON) mutation/mutate.py run > $(BUILD)/mutation.out 2>&1 || true
	@cat $(BUILD)/mutation.out
	@grep -E '^(FAIL|row )' $(BUILD)/mutation.out > $(RESULTS)/test-mutation.txt || true
	@tail -1 $(BUILD)/mutation.out | sed -n 's/^mutation: \(.*\)$$/test-mutation: \1/p' >> $(RESULTS)/test-mutation.txt
	@tail -1 $(RESULTS)/test-mutation.txt | grep -q '^test-mutation: [0-9]* passed, 0 failed$$'

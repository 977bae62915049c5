# Murphi models of the inbound link and the engine loop, outside CI

FULL_RUNS += model

.PHONY: model

model:
	@mkdir -p $(BUILD)/model $(RESULTS)
	rm -f $(RESULTS)/model.txt
	command -v rumur > /dev/null || { echo "model: rumur not found"; echo "model: 0 passed, 1 failed" > $(RESULTS)/model.txt; exit 1; }
	$(PYTHON) model/check_models.py --work $(BUILD)/model --result $(RESULTS)/model.txt

# Reference model and test vectors

.PHONY: model model-test

model:
	$(PYTHON) model/gen_cases.py --out tests/cases

model-test:
	$(PYTHON) model/test_model.py

.PHONY: check-vectors

# Regenerate the vectors aside and compare them with the committed ones
check-vectors:
	rm -rf $(BUILD)/vectors
	$(PYTHON) model/gen_cases.py --out $(BUILD)/vectors
	diff -r -q -x floorplan_bad_settings.mk tests/cases $(BUILD)/vectors && echo "vectors: committed cases match the model"

# REFERENCE MODEL
PYTHON ?= python3
MODEL_SEED ?= 1

.PHONY: model-test model-vectors

model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py' -v

# random workload vectors for the benches, never committed
model-vectors:
	$(PYTHON) model/anc_model.py vectors build/model/vectors --seed $(MODEL_SEED)

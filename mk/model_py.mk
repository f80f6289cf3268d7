# reference model tests and payload vectors
PYTHON ?= python3
MODEL_PYTHON := PYTHONDONTWRITEBYTECODE=1 $(PYTHON)

.PHONY: model-test vectors model-deps

model-test:
	$(MODEL_PYTHON) -m pytest -q -p no:cacheprovider tests/model

vectors:
	$(MODEL_PYTHON) model/make_vectors.py tests/cases/arx_vectors.txt

model-deps:
	$(PYTHON) -m pip install --quiet pytest

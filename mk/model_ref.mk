# ============================================================================
# model_ref.mk : reference model self-check and walk vectors
# ============================================================================
MODEL_BUILD  := $(BUILD)/model
MODEL_PYTHON ?= python3

.PHONY: refmodel vectors

refmodel: ## self-check of the Python reference model
	$(MODEL_PYTHON) -B model/test_model.py

# The vectors are regenerated in the build folder and must match the
# committed copy exactly.
vectors: ## regenerate the walk vectors and compare with tests/cases
	mkdir -p $(MODEL_BUILD)
	$(MODEL_PYTHON) -B model/gen_vectors.py -o $(MODEL_BUILD)/walk_vectors.hex
	diff -u tests/cases/walk_vectors.hex $(MODEL_BUILD)/walk_vectors.hex

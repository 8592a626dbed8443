# ============================================================================
# model_ref.mk : reference model self-check and walk vectors
# ============================================================================
MODEL_BUILD   := $(BUILD)/model
MODEL_PYTHON  ?= python3
MODEL_MUTANTS := no_wrap count_first hit_without_gen victim_way_0 one_fill_slot \
                 fill_hold_one three_entries latest_no_stall

.PHONY: refmodel vectors

# Each planted fault must then make the self-check fail, so that a check
# that can no longer fail is caught.
refmodel: ## self-check of the Python reference model and its planted faults
	$(MODEL_PYTHON) -B model/test_model.py
	@for mutant in $(MODEL_MUTANTS); do \
	  result=$$($(MODEL_PYTHON) -B model/test_model.py --mutant $$mutant | tail -1); \
	  case "$$result" in \
	    *"checks failed") echo "$$result" ;; \
	    *) echo "planted fault $$mutant was not caught: $$result"; exit 1 ;; \
	  esac; \
	done

# The vectors are regenerated in the build folder and must match the
# committed copy exactly.
vectors: ## regenerate the walk vectors and compare with tests/cases
	mkdir -p $(MODEL_BUILD)
	$(MODEL_PYTHON) -B model/gen_vectors.py -o $(MODEL_BUILD)/walk_vectors.hex
	diff -u tests/cases/walk_vectors.hex $(MODEL_BUILD)/walk_vectors.hex

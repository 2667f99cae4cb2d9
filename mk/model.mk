# ============================================================================
# model.mk -- reference model tests and lane vectors
# ============================================================================

MODEL_BUILD  := $(BUILD)/model
MODEL_TESTS  := tests/test_model.py tests/test_model_reference.py \
                tests/test_engine_model.py tests/test_lane_vectors.py
LANE_VECTORS := tests/cases/lane_k4.hex tests/cases/lane_k8.hex

.PHONY: model-test lane-vectors

model-test:
	@mkdir -p $(MODEL_BUILD)
	PYTHONPATH=model $(PYTHON) -m pytest -q -p no:cacheprovider \
		--junitxml=$(MODEL_BUILD)/model-test.xml $(MODEL_TESTS)

lane-vectors:
	$(PYTHON) model/gen_lane_vectors.py --k 4 --count 5000 --seed 1 --output tests/cases/lane_k4.hex
	$(PYTHON) model/gen_lane_vectors.py --k 8 --count 5000 --seed 1 --output tests/cases/lane_k8.hex

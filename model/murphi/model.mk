# Protocol models. They run by hand, outside CI, one thread each.
# The model checker comes from Debian: apt-get install rumur (make model-deps).

MODEL_DIR := model/murphi
MODEL_BUILD := $(BUILD)/model
MODEL_CHECK := sh $(MODEL_DIR)/check.sh

.PHONY: model model-faults model-deps

model-deps:
	apt-get install -y rumur

model:
	$(MODEL_CHECK) record_protocol $(MODEL_BUILD)
	$(MODEL_CHECK) lane_pipeline $(MODEL_BUILD)

# Each fault is a deliberate bug, and the model must report it
model-faults:
	$(MODEL_CHECK) record_protocol $(MODEL_BUILD) 1 'open tiles are the oldest unflushed'
	$(MODEL_CHECK) record_protocol $(MODEL_BUILD) 2 'owed result dropped in the lane'
	$(MODEL_CHECK) record_protocol $(MODEL_BUILD) 3 'owed result dropped as closed tile'
	$(MODEL_CHECK) record_protocol $(MODEL_BUILD) 4 'deadlock'
	$(MODEL_CHECK) lane_pipeline $(MODEL_BUILD) 1 'result merged that must be dropped'
	$(MODEL_CHECK) lane_pipeline $(MODEL_BUILD) 2 'result merged that must be dropped'
	$(MODEL_CHECK) lane_pipeline $(MODEL_BUILD) 3 'lane holds work and nothing moves'

# tile reference model: arithmetic checks and the cycle-by-cycle schedule run
MODEL_PYTHON ?= python3

.PHONY: model-tile
model: model-tile

model-tile:
	cd model && $(MODEL_PYTHON) check_model.py
	cd model && $(MODEL_PYTHON) schedule.py
	@# the hazard check must still catch a schedule without the idle slots
	cd model && ! $(MODEL_PYTHON) schedule.py --bad no-idle > /dev/null
	cd model && $(MODEL_PYTHON) rls_model.py --frames 1 > /dev/null
